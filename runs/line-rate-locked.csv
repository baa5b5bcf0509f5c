seed,line_cycles,verdict
1,5.05,PASS
2,5.01,PASS
3,5.01,PASS
4,5.02,PASS
5,4.98,PASS
6,5.00,PASS
7,5.04,PASS
8,5.01,PASS
9,4.97,PASS
10,4.98,PASS
11,5.01,PASS
12,5.01,PASS
13,5.04,PASS
14,5.01,PASS
15,5.02,PASS
16,4.99,PASS
17,5.01,PASS
18,5.00,PASS
19,5.03,PASS
20,5.01,PASS
21,5.02,PASS
22,4.99,PASS
23,4.99,PASS
24,5.02,PASS
25,4.99,PASS
26,5.05,PASS
27,5.00,PASS
28,5.04,PASS
29,5.00,PASS
30,5.01,PASS
31,5.03,PASS
32,4.99,PASS
33,5.00,PASS
34,5.04,PASS
35,5.00,PASS
36,5.00,PASS
37,4.99,PASS
38,5.01,PASS
39,5.01,PASS
40,4.99,PASS
41,5.05,PASS
42,5.00,PASS
43,5.00,PASS
44,5.00,PASS
45,4.99,PASS
46,5.00,PASS
47,5.03,PASS
48,4.97,PASS
49,5.01,PASS
50,5.00,PASS
51,5.02,PASS
52,4.95,PASS
53,5.00,PASS
54,4.98,PASS
55,5.01,PASS
56,5.01,PASS
57,4.99,PASS
58,4.99,PASS
59,5.04,PASS
60,4.98,PASS
61,4.98,PASS
62,4.99,PASS
63,5.02,PASS
64,5.04,PASS
65,5.03,PASS
66,5.10,PASS
67,5.03,PASS
68,5.00,PASS
69,5.01,PASS
70,4.99,PASS
71,5.03,PASS
72,4.99,PASS
73,4.98,PASS
74,5.02,PASS
75,5.04,PASS
76,4.97,PASS
77,5.01,PASS
78,5.03,PASS
79,5.05,PASS
80,5.01,PASS

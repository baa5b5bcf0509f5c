seed,line_cycles,verdict
1,5.00,PASS
2,5.01,PASS
3,5.00,PASS
4,5.04,PASS
5,5.00,PASS
6,5.01,PASS
7,5.02,PASS
8,4.99,PASS
9,5.00,PASS
10,5.02,PASS
11,4.99,PASS
12,5.01,PASS
13,5.01,PASS
14,5.01,PASS
15,5.02,PASS
16,5.05,PASS
17,5.02,PASS
18,4.99,PASS
19,5.03,PASS
20,5.02,PASS
21,4.96,PASS
22,4.98,PASS
23,5.00,PASS
24,4.98,PASS
25,5.01,PASS
26,4.99,PASS
27,5.01,PASS
28,5.01,PASS
29,4.99,PASS
30,4.99,PASS
31,5.01,PASS
32,5.00,PASS
33,5.03,PASS
34,5.01,PASS
35,5.03,PASS
36,5.00,PASS
37,5.01,PASS
38,4.99,PASS
39,5.00,PASS
40,4.99,PASS
41,5.01,PASS
42,5.01,PASS
43,4.97,PASS
44,5.01,PASS
45,5.05,PASS
46,5.04,PASS
47,5.00,PASS
48,5.04,PASS
49,5.00,PASS
50,5.03,PASS
51,5.00,PASS
52,4.99,PASS
53,5.00,PASS
54,5.02,PASS
55,5.01,PASS
56,5.00,PASS
57,5.03,PASS
58,5.05,PASS
59,4.99,PASS
60,5.05,PASS
61,5.00,PASS
62,5.02,PASS
63,4.98,PASS
64,5.01,PASS
65,5.01,PASS
66,5.02,PASS
67,5.00,PASS
68,5.00,PASS
69,5.00,PASS
70,4.99,PASS
71,5.03,PASS
72,5.03,PASS
73,5.00,PASS
74,5.04,PASS
75,5.00,PASS
76,5.00,PASS
77,5.01,PASS
78,5.05,PASS
79,5.01,PASS
80,4.99,PASS

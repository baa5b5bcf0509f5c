seed,line_cycles,verdict
1,4.98,PASS
2,5.01,PASS
3,5.01,PASS
4,5.00,PASS
5,5.03,PASS
6,5.05,PASS
7,5.06,PASS
8,5.00,PASS
9,5.00,PASS
10,5.04,PASS
11,4.97,PASS
12,5.00,PASS
13,5.01,PASS
14,4.98,PASS
15,5.03,PASS
16,5.01,PASS
17,5.00,PASS
18,5.03,PASS
19,5.03,PASS
20,5.03,PASS
21,5.00,PASS
22,5.01,PASS
23,5.01,PASS
24,5.03,PASS
25,5.05,PASS
26,5.01,PASS
27,5.00,PASS
28,4.99,PASS
29,5.01,PASS
30,5.04,PASS
31,5.03,PASS
32,5.00,PASS
33,5.07,PASS
34,5.02,PASS
35,4.99,PASS
36,5.01,PASS
37,5.00,PASS
38,5.01,PASS
39,5.01,PASS
40,5.02,PASS
41,4.99,PASS
42,5.01,PASS
43,5.00,PASS
44,4.97,PASS
45,5.04,PASS
46,5.01,PASS
47,5.02,PASS
48,4.96,PASS
49,4.98,PASS
50,5.05,PASS
51,5.02,PASS
52,5.00,PASS
53,5.00,PASS
54,5.00,PASS
55,5.02,PASS
56,5.01,PASS
57,5.01,PASS
58,5.01,PASS
59,5.02,PASS
60,4.99,PASS
61,5.05,PASS
62,5.01,PASS
63,5.00,PASS
64,5.00,PASS
65,5.00,PASS
66,5.00,PASS
67,4.99,PASS
68,5.04,PASS
69,5.01,PASS
70,5.01,PASS
71,5.01,PASS
72,4.99,PASS
73,4.99,PASS
74,5.02,PASS
75,5.07,PASS
76,5.00,PASS
77,5.02,PASS
78,5.00,PASS
79,5.03,PASS
80,5.02,PASS

seed,line_cycles,verdict
1,5.082,PASS
2,5.048,PASS
3,5.042,PASS
4,5.058,PASS
5,5.036,PASS
6,5.053,PASS
7,5.031,PASS
8,5.022,PASS
9,5.037,PASS
10,5.088,PASS
11,5.031,PASS
12,5.037,PASS
13,5.083,PASS
14,5.051,PASS
15,5.032,PASS
16,5.048,PASS
17,5.071,PASS
18,5.030,PASS
19,5.002,PASS
20,5.053,PASS
21,5.029,PASS
22,5.017,PASS
23,5.045,PASS
24,5.045,PASS
25,5.081,PASS
26,5.010,PASS
27,5.075,PASS
28,5.013,PASS
29,5.031,PASS
30,5.021,PASS
31,5.030,PASS
32,4.995,PASS
33,5.034,PASS
34,5.060,PASS
35,5.072,PASS
36,5.029,PASS
37,5.079,PASS
38,5.020,PASS
39,5.028,PASS
40,5.035,PASS
41,5.007,PASS
42,5.053,PASS
43,5.028,PASS
44,5.030,PASS
45,5.033,PASS
46,5.057,PASS
47,5.029,PASS
48,5.062,PASS
49,5.062,PASS
50,5.060,PASS
51,5.022,PASS
52,5.023,PASS
53,5.055,PASS
54,5.039,PASS
55,5.043,PASS
56,5.047,PASS
57,5.047,PASS
58,5.026,PASS
59,5.007,PASS
60,5.009,PASS
61,5.009,PASS
62,5.026,PASS
63,5.042,PASS
64,5.011,PASS
65,5.026,PASS
66,5.042,PASS
67,5.064,PASS
68,5.034,PASS
69,5.077,PASS
70,5.022,PASS
71,5.052,PASS
72,5.025,PASS
73,5.048,PASS
74,5.034,PASS
75,5.005,PASS
76,5.076,PASS
77,5.027,PASS
78,5.068,PASS
79,5.018,PASS
80,5.032,PASS

seed,line_cycles,verdict
1,5.069,PASS
2,5.043,PASS
3,5.065,PASS
4,5.039,PASS
5,5.100,PASS
6,5.049,PASS
7,5.039,PASS
8,5.036,PASS
9,5.046,PASS
10,5.010,PASS
11,5.059,PASS
12,5.039,PASS
13,5.042,PASS
14,5.044,PASS
15,5.038,PASS
16,5.058,PASS
17,5.048,PASS
18,5.006,PASS
19,5.033,PASS
20,5.071,PASS
21,5.042,PASS
22,5.021,PASS
23,5.006,PASS
24,5.029,PASS
25,5.030,PASS
26,5.028,PASS
27,5.047,PASS
28,5.080,PASS
29,5.048,PASS
30,5.043,PASS
31,5.013,PASS
32,5.044,PASS
33,5.065,PASS
34,5.070,PASS
35,5.015,PASS
36,5.026,PASS
37,5.012,PASS
38,5.003,PASS
39,5.037,PASS
40,5.064,PASS
41,5.027,PASS
42,5.053,PASS
43,5.031,PASS
44,5.056,PASS
45,5.037,PASS
46,5.019,PASS
47,5.033,PASS
48,5.020,PASS
49,5.021,PASS
50,5.062,PASS
51,5.026,PASS
52,5.032,PASS
53,5.040,PASS
54,5.048,PASS
55,5.043,PASS
56,5.070,PASS
57,5.052,PASS
58,5.002,PASS
59,5.029,PASS
60,5.051,PASS
61,5.014,PASS
62,5.045,PASS
63,5.040,PASS
64,5.032,PASS
65,5.018,PASS
66,5.021,PASS
67,5.076,PASS
68,5.064,PASS
69,5.075,PASS
70,5.029,PASS
71,5.046,PASS
72,5.070,PASS
73,5.058,PASS
74,5.035,PASS
75,5.030,PASS
76,5.034,PASS
77,5.049,PASS
78,5.023,PASS
79,5.025,PASS
80,5.005,PASS

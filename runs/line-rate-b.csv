seed,line_cycles,verdict
1,5.067,PASS
2,5.059,PASS
3,5.019,PASS
4,5.027,PASS
5,5.066,PASS
6,5.013,PASS
7,5.006,PASS
8,5.018,PASS
9,5.047,PASS
10,5.038,PASS
11,5.033,PASS
12,5.027,PASS
13,5.052,PASS
14,5.045,PASS
15,5.018,PASS
16,5.054,PASS
17,5.035,PASS
18,5.014,PASS
19,5.050,PASS
20,5.037,PASS
21,5.024,PASS
22,5.031,PASS
23,5.027,PASS
24,5.057,PASS
25,5.020,PASS
26,5.058,PASS
27,5.033,PASS
28,5.048,PASS
29,5.069,PASS
30,5.036,PASS
31,5.064,PASS
32,5.043,PASS
33,5.099,PASS
34,5.042,PASS
35,5.061,PASS
36,5.065,PASS
37,5.040,PASS
38,5.048,PASS
39,5.018,PASS
40,5.066,PASS
41,5.003,PASS
42,5.050,PASS
43,5.034,PASS
44,5.018,PASS
45,5.027,PASS
46,5.033,PASS
47,5.001,PASS
48,5.000,PASS
49,5.077,PASS
50,5.040,PASS
51,5.027,PASS
52,5.105,PASS
53,5.071,PASS
54,5.040,PASS
55,5.013,PASS
56,5.063,PASS
57,5.048,PASS
58,5.017,PASS
59,5.034,PASS
60,5.013,PASS
61,5.020,PASS
62,5.035,PASS
63,5.061,PASS
64,5.067,PASS
65,5.026,PASS
66,4.997,PASS
67,5.053,PASS
68,5.009,PASS
69,5.034,PASS
70,5.088,PASS
71,5.060,PASS
72,5.051,PASS
73,5.036,PASS
74,5.038,PASS
75,5.024,PASS
76,5.017,PASS
77,5.030,PASS
78,5.015,PASS
79,5.036,PASS
80,5.055,PASS

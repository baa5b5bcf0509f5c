seed,line_cycles,verdict
1,5.025,PASS
2,4.992,PASS
3,4.992,PASS
4,4.972,PASS
5,5.013,PASS
6,4.995,PASS
7,5.012,PASS
8,5.022,PASS
9,5.003,PASS
10,4.997,PASS
11,5.017,PASS
12,5.032,PASS
13,5.023,PASS
14,5.013,PASS
15,5.010,PASS
16,5.022,PASS
17,4.995,PASS
18,5.005,PASS
19,4.992,PASS
20,5.027,PASS
21,5.028,PASS
22,5.030,PASS
23,5.003,PASS
24,4.998,PASS
25,5.010,PASS
26,4.963,PASS
27,5.000,PASS
28,5.005,PASS
29,5.002,PASS
30,4.973,PASS
31,5.008,PASS
32,5.005,PASS
33,5.020,PASS
34,4.993,PASS
35,5.023,PASS
36,5.032,PASS
37,5.018,PASS
38,4.997,PASS
39,4.992,PASS
40,5.010,PASS
41,5.007,PASS
42,4.993,PASS
43,5.090,PASS
44,5.008,PASS
45,5.012,PASS
46,5.073,PASS
47,4.995,PASS
48,4.998,PASS
49,5.022,PASS
50,5.048,PASS
51,5.025,PASS
52,5.002,PASS
53,4.995,PASS
54,5.060,PASS
55,5.032,PASS
56,5.010,PASS
57,5.007,PASS
58,5.027,PASS
59,5.003,PASS
60,4.990,PASS
61,4.995,PASS
62,5.072,PASS
63,5.013,PASS
64,5.037,PASS
65,5.012,PASS
66,4.985,PASS
67,4.977,PASS
68,5.027,PASS
69,5.008,PASS
70,5.028,PASS
71,5.008,PASS
72,4.990,PASS
73,5.015,PASS
74,5.010,PASS
75,4.993,PASS
76,5.035,PASS
77,4.987,PASS
78,5.003,PASS
79,5.013,PASS
80,5.005,PASS

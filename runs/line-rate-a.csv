seed,line_cycles,verdict
1,5.018,PASS
2,4.993,PASS
3,5.000,PASS
4,5.030,PASS
5,5.022,PASS
6,5.027,PASS
7,5.027,PASS
8,5.035,PASS
9,4.988,PASS
10,4.998,PASS
11,5.010,PASS
12,5.012,PASS
13,4.990,PASS
14,4.985,PASS
15,4.980,PASS
16,5.028,PASS
17,5.012,PASS
18,5.040,PASS
19,5.010,PASS
20,4.998,PASS
21,5.032,PASS
22,4.987,PASS
23,4.960,PASS
24,5.012,PASS
25,5.017,PASS
26,5.002,PASS
27,5.000,PASS
28,4.987,PASS
29,5.008,PASS
30,5.030,PASS
31,5.048,PASS
32,5.013,PASS
33,5.012,PASS
34,5.040,PASS
35,5.027,PASS
36,5.033,PASS
37,5.002,PASS
38,5.007,PASS
39,5.040,PASS
40,5.013,PASS
41,5.010,PASS
42,5.040,PASS
43,5.003,PASS
44,4.983,PASS
45,5.010,PASS
46,4.980,PASS
47,5.033,PASS
48,4.992,PASS
49,5.010,PASS
50,4.995,PASS
51,5.017,PASS
52,4.992,PASS
53,4.995,PASS
54,5.022,PASS
55,5.007,PASS
56,5.058,PASS
57,5.038,PASS
58,5.008,PASS
59,5.022,PASS
60,5.017,PASS
61,5.035,PASS
62,5.005,PASS
63,5.020,PASS
64,5.010,PASS
65,5.005,PASS
66,5.003,PASS
67,4.995,PASS
68,5.030,PASS
69,5.050,PASS
70,5.007,PASS
71,4.997,PASS
72,4.995,PASS
73,4.972,PASS
74,5.015,PASS
75,5.000,PASS
76,5.020,PASS
77,5.007,PASS
78,5.007,PASS
79,4.977,PASS
80,5.010,PASS

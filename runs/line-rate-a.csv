seed,line_cycles,verdict
1,5.015,PASS
2,5.013,PASS
3,5.007,PASS
4,5.018,PASS
5,5.023,PASS
6,5.010,PASS
7,4.990,PASS
8,5.050,PASS
9,5.008,PASS
10,4.993,PASS
11,5.050,PASS
12,5.003,PASS
13,5.017,PASS
14,4.987,PASS
15,4.985,PASS
16,4.982,PASS
17,5.020,PASS
18,5.005,PASS
19,5.027,PASS
20,5.035,PASS
21,5.010,PASS
22,5.080,PASS
23,5.018,PASS
24,5.120,PASS
25,4.988,PASS
26,5.020,PASS
27,5.022,PASS
28,4.997,PASS
29,5.027,PASS
30,5.008,PASS
31,5.003,PASS
32,5.007,PASS
33,5.042,PASS
34,5.012,PASS
35,5.037,PASS
36,4.997,PASS
37,4.982,PASS
38,5.012,PASS
39,5.007,PASS
40,5.013,PASS
41,5.027,PASS
42,5.018,PASS
43,5.002,PASS
44,5.007,PASS
45,4.993,PASS
46,5.017,PASS
47,4.993,PASS
48,4.987,PASS
49,5.013,PASS
50,4.990,PASS
51,5.007,PASS
52,4.988,PASS
53,5.035,PASS
54,5.007,PASS
55,4.995,PASS
56,5.000,PASS
57,5.005,PASS
58,5.017,PASS
59,5.012,PASS
60,5.020,PASS
61,5.022,PASS
62,5.027,PASS
63,5.008,PASS
64,5.025,PASS
65,5.052,PASS
66,5.007,PASS
67,5.030,PASS
68,4.985,PASS
69,5.017,PASS
70,5.022,PASS
71,5.022,PASS
72,4.988,PASS
73,4.997,PASS
74,4.985,PASS
75,4.995,PASS
76,4.987,PASS
77,5.017,PASS
78,5.067,PASS
79,5.012,PASS
80,5.002,PASS

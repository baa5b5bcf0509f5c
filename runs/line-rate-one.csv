seed,line_cycles,verdict
1,10.01,PASS
2,10.03,PASS
3,10.02,PASS
4,10.01,PASS
5,10.01,PASS
6,9.99,PASS
7,10.01,PASS
8,10.00,PASS
9,10.00,PASS
10,9.99,PASS
11,10.00,PASS
12,10.00,PASS
13,10.00,PASS
14,9.98,PASS
15,10.01,PASS
16,10.03,PASS
17,10.00,PASS
18,10.01,PASS
19,10.00,PASS
20,9.97,PASS
21,10.01,PASS
22,9.99,PASS
23,10.00,PASS
24,9.97,PASS
25,9.99,PASS
26,10.02,PASS
27,10.01,PASS
28,9.99,PASS
29,10.00,PASS
30,10.00,PASS
31,9.99,PASS
32,10.00,PASS
33,9.98,PASS
34,10.00,PASS
35,10.01,PASS
36,10.02,PASS
37,9.98,PASS
38,9.98,PASS
39,10.01,PASS
40,9.99,PASS
41,10.00,PASS
42,9.98,PASS
43,10.00,PASS
44,9.99,PASS
45,10.00,PASS
46,10.00,PASS
47,10.01,PASS
48,10.01,PASS
49,10.01,PASS
50,9.98,PASS
51,9.99,PASS
52,9.98,PASS
53,9.98,PASS
54,10.03,PASS
55,10.01,PASS
56,10.02,PASS
57,10.02,PASS
58,9.99,PASS
59,10.00,PASS
60,9.99,PASS
61,10.01,PASS
62,10.00,PASS
63,10.00,PASS
64,10.00,PASS
65,10.01,PASS
66,10.04,PASS
67,10.00,PASS
68,10.03,PASS
69,9.98,PASS
70,9.96,PASS
71,10.03,PASS
72,10.00,PASS
73,10.01,PASS
74,9.99,PASS
75,10.00,PASS
76,9.99,PASS
77,9.99,PASS
78,10.06,PASS
79,10.00,PASS
80,10.01,PASS

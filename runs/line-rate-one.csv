seed,line_cycles,verdict
1,10.02,PASS
2,9.98,PASS
3,9.99,PASS
4,10.05,PASS
5,10.00,PASS
6,9.99,PASS
7,9.99,PASS
8,9.99,PASS
9,10.01,PASS
10,9.96,PASS
11,10.00,PASS
12,10.03,PASS
13,9.99,PASS
14,10.01,PASS
15,9.99,PASS
16,10.01,PASS
17,9.99,PASS
18,10.00,PASS
19,10.00,PASS
20,10.01,PASS
21,9.98,PASS
22,9.98,PASS
23,10.01,PASS
24,9.99,PASS
25,9.99,PASS
26,9.98,PASS
27,9.99,PASS
28,10.00,PASS
29,10.01,PASS
30,10.01,PASS
31,10.02,PASS
32,9.98,PASS
33,10.01,PASS
34,10.01,PASS
35,10.01,PASS
36,10.00,PASS
37,9.97,PASS
38,10.02,PASS
39,10.00,PASS
40,9.99,PASS
41,9.99,PASS
42,9.99,PASS
43,10.00,PASS
44,9.99,PASS
45,9.99,PASS
46,10.00,PASS
47,9.99,PASS
48,9.99,PASS
49,9.99,PASS
50,10.02,PASS
51,10.01,PASS
52,9.96,PASS
53,10.00,PASS
54,10.00,PASS
55,9.99,PASS
56,10.01,PASS
57,9.98,PASS
58,10.01,PASS
59,10.01,PASS
60,9.99,PASS
61,9.98,PASS
62,9.99,PASS
63,10.00,PASS
64,9.98,PASS
65,10.00,PASS
66,9.99,PASS
67,9.97,PASS
68,10.01,PASS
69,10.01,PASS
70,10.00,PASS
71,10.00,PASS
72,9.95,PASS
73,10.01,PASS
74,10.00,PASS
75,9.99,PASS
76,9.91,PASS
77,10.01,PASS
78,10.00,PASS
79,10.00,PASS
80,10.01,PASS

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
81,5.033,PASS
82,5.071,PASS
83,5.031,PASS
84,5.027,PASS
85,5.021,PASS
86,5.047,PASS
87,5.037,PASS
88,5.021,PASS
89,5.015,PASS
90,5.053,PASS
91,5.001,PASS
92,5.008,PASS
93,5.054,PASS
94,5.043,PASS
95,5.038,PASS
96,5.010,PASS
97,5.016,PASS
98,5.070,PASS
99,5.069,PASS
100,5.029,PASS
101,5.066,PASS
102,5.079,PASS
103,5.035,PASS
104,5.054,PASS
105,5.053,PASS
106,5.012,PASS
107,5.031,PASS
108,5.033,PASS
109,5.027,PASS
110,5.047,PASS
111,5.051,PASS
112,5.010,PASS
113,5.055,PASS
114,5.022,PASS
115,5.030,PASS
116,5.022,PASS
117,5.077,PASS
118,5.030,PASS
119,5.030,PASS
120,5.009,PASS
121,5.012,PASS
122,5.025,PASS
123,5.032,PASS
124,5.020,PASS
125,5.022,PASS
126,5.043,PASS
127,5.058,PASS
128,5.040,PASS
129,5.004,PASS
130,5.037,PASS
131,5.037,PASS
132,5.032,PASS
133,5.037,PASS
134,5.072,PASS
135,5.034,PASS
136,5.053,PASS
137,5.048,PASS
138,5.046,PASS
139,5.058,PASS
140,5.018,PASS
141,5.041,PASS
142,5.101,PASS
143,5.039,PASS
144,5.013,PASS
145,5.048,PASS
146,5.060,PASS
147,5.024,PASS
148,5.031,PASS
149,5.033,PASS
150,5.037,PASS
151,5.073,PASS
152,5.057,PASS
153,5.032,PASS
154,5.055,PASS
155,5.055,PASS
156,5.037,PASS
157,5.042,PASS
158,5.044,PASS
159,5.046,PASS
160,5.048,PASS
161,5.037,PASS
162,5.043,PASS
163,5.074,PASS
164,5.062,PASS
165,5.043,PASS
166,5.020,PASS
167,5.026,PASS
168,5.060,PASS
169,5.062,PASS
170,5.022,PASS
171,5.032,PASS
172,5.017,PASS
173,5.023,PASS
174,5.069,PASS
175,5.017,PASS
176,5.037,PASS
177,5.062,PASS
178,5.064,PASS
179,5.017,PASS
180,5.037,PASS
181,5.013,PASS
182,5.016,PASS
183,5.038,PASS
184,5.071,PASS
185,5.044,PASS
186,5.013,PASS
187,4.999,PASS
188,5.029,PASS
189,5.043,PASS
190,5.027,PASS
191,5.030,PASS
192,5.022,PASS
193,5.014,PASS
194,5.032,PASS
195,5.054,PASS
196,5.031,PASS
197,5.044,PASS
198,5.047,PASS
199,5.009,PASS
200,5.058,PASS
201,5.080,PASS
202,5.042,PASS
203,5.064,PASS
204,5.070,PASS
205,5.053,PASS
206,5.047,PASS
207,5.067,PASS
208,5.043,PASS
209,5.041,PASS
210,5.029,PASS
211,5.013,PASS
212,5.037,PASS
213,5.014,PASS
214,5.082,PASS
215,5.076,PASS
216,5.008,PASS
217,5.066,PASS
218,5.032,PASS
219,5.042,PASS
220,5.067,PASS
221,5.022,PASS
222,5.038,PASS
223,5.053,PASS
224,5.053,PASS
225,5.036,PASS
226,5.036,PASS
227,5.037,PASS
228,5.094,PASS
229,5.039,PASS
230,5.043,PASS
231,5.058,PASS
232,5.056,PASS
233,5.029,PASS
234,5.034,PASS
235,5.049,PASS
236,5.040,PASS
237,5.027,PASS
238,5.062,PASS
239,4.994,PASS
240,5.033,PASS
241,5.021,PASS
242,5.003,PASS
243,5.035,PASS
244,5.038,PASS
245,5.046,PASS
246,5.055,PASS
247,5.027,PASS
248,5.011,PASS
249,5.037,PASS
250,5.067,PASS
251,5.032,PASS
252,5.040,PASS
253,5.062,PASS
254,5.034,PASS
255,5.049,PASS
256,5.025,PASS
257,5.055,PASS
258,5.046,PASS
259,5.051,PASS
260,5.031,PASS
261,5.027,PASS
262,5.031,PASS
263,5.011,PASS
264,5.046,PASS
265,5.058,PASS
266,5.043,PASS
267,5.003,PASS
268,5.027,PASS
269,5.022,PASS
270,5.021,PASS
271,5.024,PASS
272,5.011,PASS
273,5.032,PASS
274,5.018,PASS
275,5.004,PASS
276,5.055,PASS
277,5.077,PASS
278,5.032,PASS
279,5.018,PASS
280,5.025,PASS
281,5.018,PASS
282,5.022,PASS
283,5.048,PASS
284,5.039,PASS
285,5.057,PASS
286,5.006,PASS
287,5.048,PASS
288,5.042,PASS
289,5.057,PASS
290,5.011,PASS
291,5.034,PASS
292,5.035,PASS
293,5.030,PASS
294,5.012,PASS
295,5.057,PASS
296,5.037,PASS
297,5.058,PASS
298,5.041,PASS
299,5.052,PASS
300,5.048,PASS
301,5.023,PASS
302,5.063,PASS
303,5.022,PASS
304,5.043,PASS
305,5.020,PASS
306,5.060,PASS
307,5.037,PASS
308,5.028,PASS
309,5.028,PASS
310,5.061,PASS
311,5.049,PASS
312,5.056,PASS
313,5.040,PASS
314,5.036,PASS
315,5.062,PASS
316,5.057,PASS
317,4.992,PASS
318,5.030,PASS
319,5.032,PASS
320,5.048,PASS
321,5.050,PASS
322,5.036,PASS
323,5.035,PASS
324,5.032,PASS
325,5.032,PASS
326,5.053,PASS
327,5.024,PASS
328,5.038,PASS
329,5.040,PASS
330,5.019,PASS
331,5.031,PASS
332,5.004,PASS
333,5.020,PASS
334,5.082,PASS
335,5.045,PASS
336,5.065,PASS
337,5.035,PASS
338,5.051,PASS
339,5.006,PASS
340,5.022,PASS
341,5.027,PASS
342,5.017,PASS
343,5.058,PASS
344,5.009,PASS
345,5.027,PASS
346,5.024,PASS
347,5.061,PASS
348,5.019,PASS
349,5.034,PASS
350,5.051,PASS
351,5.030,PASS
352,5.029,PASS
353,5.030,PASS
354,5.022,PASS
355,5.080,PASS
356,5.028,PASS
357,5.020,PASS
358,5.027,PASS
359,5.037,PASS
360,5.015,PASS
361,5.040,PASS
362,5.023,PASS
363,5.048,PASS
364,5.077,PASS
365,5.040,PASS
366,5.022,PASS
367,5.025,PASS
368,5.043,PASS
369,5.027,PASS
370,5.032,PASS
371,5.063,PASS
372,5.035,PASS
373,5.049,PASS
374,5.033,PASS
375,5.072,PASS
376,5.012,PASS
377,5.029,PASS
378,5.088,PASS
379,5.032,PASS
380,5.018,PASS
381,5.010,PASS
382,5.016,PASS
383,5.030,PASS
384,5.039,PASS
385,5.089,PASS
386,5.020,PASS
387,5.040,PASS
388,5.027,PASS
389,5.026,PASS
390,4.997,PASS
391,5.053,PASS
392,5.037,PASS
393,5.023,PASS
394,5.013,PASS
395,5.053,PASS
396,5.035,PASS
397,5.048,PASS
398,5.032,PASS
399,5.028,PASS
400,5.027,PASS

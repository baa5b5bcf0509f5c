seed,line_cycles,verdict
1,5.027,PASS
2,5.030,PASS
3,5.095,PASS
4,5.024,PASS
5,5.098,PASS
6,5.030,PASS
7,5.053,PASS
8,5.025,PASS
9,5.053,PASS
10,5.022,PASS
11,5.046,PASS
12,5.089,PASS
13,5.017,PASS
14,5.046,PASS
15,5.015,PASS
16,5.043,PASS
17,5.043,PASS
18,5.056,PASS
19,5.028,PASS
20,5.018,PASS
21,5.074,PASS
22,5.048,PASS
23,5.026,PASS
24,5.033,PASS
25,5.030,PASS
26,5.047,PASS
27,5.044,PASS
28,5.021,PASS
29,5.023,PASS
30,5.034,PASS
31,5.077,PASS
32,5.016,PASS
33,5.090,PASS
34,5.016,PASS
35,5.070,PASS
36,5.037,PASS
37,5.053,PASS
38,5.056,PASS
39,5.045,PASS
40,5.032,PASS
41,5.046,PASS
42,5.014,PASS
43,5.045,PASS
44,5.044,PASS
45,5.070,PASS
46,5.041,PASS
47,5.069,PASS
48,5.065,PASS
49,5.038,PASS
50,5.043,PASS
51,5.022,PASS
52,5.032,PASS
53,5.029,PASS
54,5.037,PASS
55,5.015,PASS
56,5.041,PASS
57,5.061,PASS
58,5.025,PASS
59,5.044,PASS
60,5.046,PASS
61,5.020,PASS
62,5.023,PASS
63,5.032,PASS
64,5.013,PASS
65,5.053,PASS
66,5.013,PASS
67,5.060,PASS
68,5.045,PASS
69,5.040,PASS
70,5.034,PASS
71,5.024,PASS
72,5.033,PASS
73,5.053,PASS
74,5.015,PASS
75,5.065,PASS
76,5.018,PASS
77,5.031,PASS
78,5.050,PASS
79,5.063,PASS
80,5.041,PASS
81,5.022,PASS
82,5.047,PASS
83,5.038,PASS
84,5.041,PASS
85,5.040,PASS
86,5.023,PASS
87,5.027,PASS
88,5.016,PASS
89,5.018,PASS
90,5.041,PASS
91,5.049,PASS
92,5.036,PASS
93,5.049,PASS
94,5.023,PASS
95,5.036,PASS
96,5.047,PASS
97,5.029,PASS
98,5.052,PASS
99,5.011,PASS
100,5.073,PASS
101,5.036,PASS
102,5.028,PASS
103,5.082,PASS
104,5.021,PASS
105,5.039,PASS
106,5.066,PASS
107,5.021,PASS
108,5.035,PASS
109,5.054,PASS
110,5.065,PASS
111,5.036,PASS
112,5.053,PASS
113,5.052,PASS
114,5.041,PASS
115,5.027,PASS
116,5.049,PASS
117,5.022,PASS
118,5.048,PASS
119,5.058,PASS
120,5.052,PASS
121,5.069,PASS
122,5.002,PASS
123,5.045,PASS
124,5.049,PASS
125,5.022,PASS
126,5.078,PASS
127,5.048,PASS
128,5.034,PASS
129,5.021,PASS
130,5.059,PASS
131,5.036,PASS
132,5.072,PASS
133,5.022,PASS
134,5.027,PASS
135,5.076,PASS
136,5.038,PASS
137,5.019,PASS
138,5.058,PASS
139,5.078,PASS
140,5.029,PASS
141,5.043,PASS
142,5.048,PASS
143,5.020,PASS
144,5.022,PASS
145,5.025,PASS
146,5.047,PASS
147,5.012,PASS
148,5.042,PASS
149,5.027,PASS
150,5.059,PASS
151,5.029,PASS
152,5.056,PASS
153,5.029,PASS
154,5.064,PASS
155,5.014,PASS
156,5.047,PASS
157,5.026,PASS
158,5.031,PASS
159,5.027,PASS
160,5.102,PASS
161,5.033,PASS
162,5.015,PASS
163,5.038,PASS
164,5.042,PASS
165,5.029,PASS
166,5.025,PASS
167,5.022,PASS
168,5.039,PASS
169,5.080,PASS
170,5.055,PASS
171,5.087,PASS
172,5.111,PASS
173,5.044,PASS
174,5.061,PASS
175,5.050,PASS
176,5.051,PASS
177,5.028,PASS
178,5.057,PASS
179,5.036,PASS
180,5.071,PASS
181,5.060,PASS
182,5.059,PASS
183,5.087,PASS
184,5.016,PASS
185,5.069,PASS
186,5.052,PASS
187,5.036,PASS
188,5.029,PASS
189,5.019,PASS
190,5.057,PASS
191,5.015,PASS
192,5.091,PASS
193,5.082,PASS
194,5.065,PASS
195,5.029,PASS
196,5.018,PASS
197,5.033,PASS
198,5.022,PASS
199,5.035,PASS
200,5.036,PASS
201,5.058,PASS
202,5.051,PASS
203,5.083,PASS
204,5.013,PASS
205,5.050,PASS
206,5.016,PASS
207,5.018,PASS
208,5.001,PASS
209,5.032,PASS
210,5.030,PASS
211,5.032,PASS
212,5.062,PASS
213,5.086,PASS
214,5.066,PASS
215,5.087,PASS
216,5.033,PASS
217,5.037,PASS
218,5.056,PASS
219,5.088,PASS
220,5.050,PASS
221,5.053,PASS
222,4.999,PASS
223,5.033,PASS
224,5.072,PASS
225,5.043,PASS
226,5.048,PASS
227,5.048,PASS
228,5.026,PASS
229,5.032,PASS
230,5.004,PASS
231,5.048,PASS
232,5.065,PASS
233,5.061,PASS
234,5.053,PASS
235,5.027,PASS
236,5.051,PASS
237,5.043,PASS
238,5.065,PASS
239,5.073,PASS
240,5.024,PASS
241,5.009,PASS
242,5.023,PASS
243,5.047,PASS
244,5.082,PASS
245,5.072,PASS
246,5.020,PASS
247,5.029,PASS
248,5.080,PASS
249,5.016,PASS
250,5.017,PASS
251,5.039,PASS
252,5.036,PASS
253,5.026,PASS
254,5.012,PASS
255,5.059,PASS
256,5.023,PASS
257,5.025,PASS
258,5.044,PASS
259,5.062,PASS
260,5.051,PASS
261,5.061,PASS
262,5.039,PASS
263,5.092,PASS
264,5.037,PASS
265,5.048,PASS
266,5.094,PASS
267,5.004,PASS
268,5.008,PASS
269,5.068,PASS
270,5.050,PASS
271,5.052,PASS
272,5.046,PASS
273,5.076,PASS
274,5.059,PASS
275,5.036,PASS
276,5.086,PASS
277,5.029,PASS
278,5.059,PASS
279,5.018,PASS
280,5.042,PASS
281,5.067,PASS
282,5.058,PASS
283,5.045,PASS
284,5.035,PASS
285,5.027,PASS
286,5.026,PASS
287,5.060,PASS
288,5.027,PASS
289,5.055,PASS
290,5.010,PASS
291,5.049,PASS
292,5.024,PASS
293,5.075,PASS
294,5.058,PASS
295,5.072,PASS
296,5.043,PASS
297,5.042,PASS
298,5.048,PASS
299,5.028,PASS
300,5.048,PASS
301,5.058,PASS
302,5.045,PASS
303,5.027,PASS
304,5.022,PASS
305,5.095,PASS
306,5.011,PASS
307,5.050,PASS
308,5.055,PASS
309,5.039,PASS
310,5.088,PASS
311,5.048,PASS
312,5.021,PASS
313,5.040,PASS
314,5.057,PASS
315,5.032,PASS
316,5.025,PASS
317,5.046,PASS
318,5.045,PASS
319,5.062,PASS
320,5.022,PASS
321,5.081,PASS
322,5.030,PASS
323,5.045,PASS
324,5.090,PASS
325,5.053,PASS
326,5.053,PASS
327,5.069,PASS
328,5.037,PASS
329,5.093,PASS
330,5.024,PASS
331,5.016,PASS
332,5.050,PASS
333,5.054,PASS
334,5.061,PASS
335,5.068,PASS
336,5.050,PASS
337,5.013,PASS
338,5.018,PASS
339,5.044,PASS
340,5.047,PASS
341,5.036,PASS
342,5.062,PASS
343,5.034,PASS
344,5.051,PASS
345,4.972,PASS
346,5.059,PASS
347,5.050,PASS
348,5.071,PASS
349,5.019,PASS
350,5.035,PASS
351,5.050,PASS
352,5.042,PASS
353,5.103,PASS
354,5.022,PASS
355,5.036,PASS
356,5.048,PASS
357,5.024,PASS
358,5.034,PASS
359,5.057,PASS
360,5.047,PASS
361,5.034,PASS
362,5.068,PASS
363,5.025,PASS
364,5.048,PASS
365,5.017,PASS
366,5.027,PASS
367,5.048,PASS
368,5.110,PASS
369,5.018,PASS
370,5.032,PASS
371,5.040,PASS
372,5.112,PASS
373,5.084,PASS
374,5.049,PASS
375,5.025,PASS
376,5.001,PASS
377,5.040,PASS
378,5.032,PASS
379,5.041,PASS
380,5.072,PASS
381,5.088,PASS
382,5.003,PASS
383,5.048,PASS
384,5.040,PASS
385,5.075,PASS
386,5.053,PASS
387,5.039,PASS
388,5.042,PASS
389,5.043,PASS
390,5.029,PASS
391,5.057,PASS
392,5.034,PASS
393,5.030,PASS
394,5.046,PASS
395,5.043,PASS
396,5.020,PASS
397,4.999,PASS
398,5.047,PASS
399,5.089,PASS
400,5.051,PASS
401,5.045,PASS
402,5.041,PASS
403,5.040,PASS
404,5.030,PASS
405,5.008,PASS
406,5.024,PASS
407,5.062,PASS
408,5.080,PASS
409,5.022,PASS
410,5.103,PASS
411,5.058,PASS
412,5.031,PASS
413,5.010,PASS
414,5.026,PASS
415,5.047,PASS
416,5.050,PASS
417,5.032,PASS
418,5.034,PASS
419,5.021,PASS
420,5.023,PASS
421,5.059,PASS
422,5.035,PASS
423,5.005,PASS
424,5.033,PASS
425,5.039,PASS
426,5.047,PASS
427,5.026,PASS
428,5.034,PASS
429,5.050,PASS
430,5.062,PASS
431,5.050,PASS
432,5.018,PASS
433,5.037,PASS
434,5.020,PASS
435,5.027,PASS
436,5.017,PASS
437,5.050,PASS
438,5.023,PASS
439,5.062,PASS
440,5.035,PASS
441,5.041,PASS
442,5.033,PASS
443,5.007,PASS
444,5.044,PASS
445,5.043,PASS
446,5.037,PASS
447,5.036,PASS
448,5.038,PASS
449,5.048,PASS
450,5.061,PASS
451,5.038,PASS
452,5.032,PASS
453,5.051,PASS
454,5.053,PASS
455,5.033,PASS
456,5.068,PASS
457,5.065,PASS
458,5.027,PASS
459,5.065,PASS
460,5.044,PASS
461,5.037,PASS
462,5.053,PASS
463,5.029,PASS
464,5.034,PASS
465,5.013,PASS
466,5.036,PASS
467,5.064,PASS
468,5.082,PASS
469,5.049,PASS
470,5.072,PASS
471,5.043,PASS
472,5.045,PASS
473,5.028,PASS
474,5.039,PASS
475,5.062,PASS
476,5.061,PASS
477,5.030,PASS
478,5.072,PASS
479,5.006,PASS
480,5.023,PASS
481,5.036,PASS
482,5.032,PASS
483,5.047,PASS
484,5.050,PASS
485,5.013,PASS
486,5.085,PASS
487,5.017,PASS
488,5.040,PASS
489,5.051,PASS
490,5.058,PASS
491,5.049,PASS
492,5.018,PASS
493,5.079,PASS
494,5.030,PASS
495,5.065,PASS
496,5.060,PASS
497,5.063,PASS
498,5.044,PASS
499,5.026,PASS
500,5.018,PASS
501,5.107,PASS
502,5.062,PASS
503,5.037,PASS
504,5.028,PASS
505,5.053,PASS
506,5.051,PASS
507,5.040,PASS
508,5.062,PASS
509,5.032,PASS
510,5.029,PASS
511,5.012,PASS
512,5.045,PASS
513,5.039,PASS
514,5.048,PASS
515,5.060,PASS
516,5.048,PASS
517,5.058,PASS
518,5.066,PASS
519,5.044,PASS
520,5.069,PASS
521,5.050,PASS
522,5.038,PASS
523,5.000,PASS
524,5.051,PASS
525,5.037,PASS
526,5.038,PASS
527,5.027,PASS
528,5.048,PASS
529,5.074,PASS
530,5.065,PASS
531,5.043,PASS
532,5.047,PASS
533,5.072,PASS
534,5.042,PASS
535,5.032,PASS
536,5.026,PASS
537,5.038,PASS
538,5.068,PASS
539,5.032,PASS
540,5.095,PASS
541,5.030,PASS
542,5.061,PASS
543,5.044,PASS
544,5.062,PASS
545,5.062,PASS
546,5.040,PASS
547,5.019,PASS
548,5.040,PASS
549,5.051,PASS
550,5.019,PASS
551,5.003,PASS
552,5.070,PASS
553,5.090,PASS
554,5.067,PASS
555,5.067,PASS
556,5.034,PASS
557,5.058,PASS
558,5.062,PASS
559,5.038,PASS
560,5.076,PASS
561,5.027,PASS
562,5.075,PASS
563,5.047,PASS
564,5.004,PASS
565,5.021,PASS
566,5.039,PASS
567,5.027,PASS
568,5.009,PASS
569,5.053,PASS
570,5.032,PASS
571,5.041,PASS
572,5.046,PASS
573,5.067,PASS
574,5.078,PASS
575,5.055,PASS
576,5.039,PASS
577,5.077,PASS
578,5.051,PASS
579,5.088,PASS
580,5.054,PASS
581,5.033,PASS
582,5.022,PASS
583,5.077,PASS
584,5.034,PASS
585,5.070,PASS
586,5.043,PASS
587,5.047,PASS
588,5.045,PASS
589,5.045,PASS
590,5.038,PASS
591,5.016,PASS
592,5.053,PASS
593,5.052,PASS
594,5.098,PASS
595,5.070,PASS
596,5.017,PASS
597,5.081,PASS
598,5.042,PASS
599,5.051,PASS
600,5.018,PASS
601,5.051,PASS
602,5.044,PASS
603,5.033,PASS
604,5.050,PASS
605,5.030,PASS
606,5.055,PASS
607,5.079,PASS
608,5.031,PASS
609,5.045,PASS
610,5.046,PASS
611,5.040,PASS
612,5.038,PASS
613,5.070,PASS
614,5.019,PASS
615,5.022,PASS
616,5.059,PASS
617,5.022,PASS
618,5.039,PASS
619,5.018,PASS
620,5.098,PASS
621,5.044,PASS
622,5.048,PASS
623,5.035,PASS
624,5.053,PASS
625,5.020,PASS
626,5.026,PASS
627,5.019,PASS
628,5.059,PASS
629,5.022,PASS
630,5.039,PASS
631,5.039,PASS
632,5.037,PASS
633,5.065,PASS
634,5.043,PASS
635,5.016,PASS
636,5.053,PASS
637,5.100,PASS
638,5.059,PASS
639,5.029,PASS
640,5.033,PASS
641,5.041,PASS
642,5.047,PASS
643,5.087,PASS
644,5.046,PASS
645,5.018,PASS
646,5.050,PASS
647,5.044,PASS
648,5.050,PASS
649,5.035,PASS
650,5.041,PASS
651,5.061,PASS
652,5.017,PASS
653,5.033,PASS
654,5.030,PASS
655,5.015,PASS
656,5.021,PASS
657,5.034,PASS
658,5.033,PASS
659,5.006,PASS
660,5.045,PASS
661,5.075,PASS
662,5.069,PASS
663,5.054,PASS
664,5.022,PASS
665,5.062,PASS
666,5.060,PASS
667,5.067,PASS
668,5.033,PASS
669,5.053,PASS
670,5.060,PASS
671,5.076,PASS
672,5.054,PASS
673,5.063,PASS
674,5.050,PASS
675,5.043,PASS
676,5.033,PASS
677,5.016,PASS
678,5.010,PASS
679,5.079,PASS
680,5.086,PASS
681,5.046,PASS
682,5.038,PASS
683,5.025,PASS
684,5.010,PASS
685,5.058,PASS
686,5.025,PASS
687,5.054,PASS
688,4.994,PASS
689,5.053,PASS
690,5.036,PASS
691,5.047,PASS
692,5.033,PASS
693,5.027,PASS
694,5.013,PASS
695,5.013,PASS
696,4.996,PASS
697,5.069,PASS
698,5.023,PASS
699,5.036,PASS
700,5.057,PASS
701,5.052,PASS
702,5.046,PASS
703,5.044,PASS
704,5.070,PASS
705,5.076,PASS
706,5.062,PASS
707,5.038,PASS
708,5.078,PASS
709,5.018,PASS
710,5.028,PASS
711,5.043,PASS
712,5.054,PASS
713,5.012,PASS
714,5.082,PASS
715,5.052,PASS
716,5.052,PASS
717,5.078,PASS
718,5.032,PASS
719,5.062,PASS
720,5.076,PASS
721,5.003,PASS
722,5.038,PASS
723,5.010,PASS
724,5.057,PASS
725,5.043,PASS
726,5.054,PASS
727,5.055,PASS
728,5.065,PASS
729,5.106,PASS
730,5.045,PASS
731,5.105,PASS
732,5.053,PASS
733,5.046,PASS
734,5.072,PASS
735,5.037,PASS
736,5.017,PASS
737,5.016,PASS
738,5.026,PASS
739,5.034,PASS
740,5.053,PASS
741,5.044,PASS
742,5.038,PASS
743,5.061,PASS
744,5.059,PASS
745,5.057,PASS
746,5.020,PASS
747,5.030,PASS
748,5.049,PASS
749,5.026,PASS
750,5.048,PASS
751,5.062,PASS
752,5.008,PASS
753,5.060,PASS
754,5.027,PASS
755,5.044,PASS
756,5.053,PASS
757,5.054,PASS
758,5.037,PASS
759,5.032,PASS
760,5.020,PASS
761,5.089,PASS
762,5.043,PASS
763,5.058,PASS
764,5.038,PASS
765,5.024,PASS
766,5.026,PASS
767,5.015,PASS
768,5.043,PASS
769,5.048,PASS
770,5.077,PASS
771,5.046,PASS
772,5.047,PASS
773,5.041,PASS
774,4.996,PASS
775,5.084,PASS
776,5.058,PASS
777,5.040,PASS
778,5.051,PASS
779,5.047,PASS
780,5.052,PASS
781,5.092,PASS
782,5.024,PASS
783,5.035,PASS
784,5.025,PASS
785,5.022,PASS
786,5.048,PASS
787,5.024,PASS
788,5.046,PASS
789,5.028,PASS
790,5.018,PASS
791,5.033,PASS
792,5.017,PASS
793,5.022,PASS
794,5.053,PASS
795,5.078,PASS
796,5.067,PASS
797,5.082,PASS
798,5.043,PASS
799,5.040,PASS
800,5.040,PASS
801,5.049,PASS
802,5.065,PASS
803,5.063,PASS
804,5.021,PASS
805,5.057,PASS
806,5.067,PASS
807,5.025,PASS
808,5.027,PASS
809,5.112,PASS
810,5.043,PASS
811,5.047,PASS
812,5.016,PASS
813,5.007,PASS
814,5.056,PASS
815,5.086,PASS
816,5.072,PASS
817,5.026,PASS
818,5.029,PASS
819,5.049,PASS
820,5.024,PASS
821,5.020,PASS
822,5.112,PASS
823,5.016,PASS
824,5.072,PASS
825,5.061,PASS
826,5.053,PASS
827,5.013,PASS
828,5.033,PASS
829,5.071,PASS
830,5.043,PASS
831,5.038,PASS
832,5.065,PASS
833,5.046,PASS
834,5.024,PASS
835,5.003,PASS
836,5.039,PASS
837,5.053,PASS
838,5.009,PASS
839,5.038,PASS
840,5.036,PASS
841,5.052,PASS
842,5.061,PASS
843,5.071,PASS
844,5.037,PASS
845,5.037,PASS
846,5.070,PASS
847,5.050,PASS
848,5.040,PASS
849,5.070,PASS
850,5.048,PASS
851,5.024,PASS
852,5.060,PASS
853,5.045,PASS
854,5.036,PASS
855,4.999,PASS
856,5.037,PASS
857,5.062,PASS
858,5.069,PASS
859,5.058,PASS
860,5.022,PASS
861,5.031,PASS
862,5.055,PASS
863,5.033,PASS
864,5.092,PASS
865,5.087,PASS
866,5.026,PASS
867,5.010,PASS
868,5.042,PASS
869,5.024,PASS
870,5.031,PASS
871,5.067,PASS
872,5.053,PASS
873,5.084,PASS
874,5.027,PASS
875,5.034,PASS
876,5.023,PASS
877,5.018,PASS
878,5.079,PASS
879,5.061,PASS
880,5.087,PASS
881,5.018,PASS
882,5.040,PASS
883,5.053,PASS
884,5.042,PASS
885,5.056,PASS
886,5.094,PASS
887,5.064,PASS
888,5.041,PASS
889,5.010,PASS
890,5.020,PASS
891,5.023,PASS
892,5.028,PASS
893,5.020,PASS
894,5.053,PASS
895,5.036,PASS
896,5.016,PASS
897,5.018,PASS
898,5.089,PASS
899,5.047,PASS
900,5.033,PASS
901,5.058,PASS
902,5.069,PASS
903,5.032,PASS
904,5.031,PASS
905,5.050,PASS
906,5.043,PASS
907,5.031,PASS
908,5.027,PASS
909,5.060,PASS
910,5.083,PASS
911,5.054,PASS
912,5.053,PASS
913,5.096,PASS
914,5.054,PASS
915,5.032,PASS
916,5.034,PASS
917,5.054,PASS
918,5.045,PASS
919,5.054,PASS
920,5.038,PASS
921,5.060,PASS
922,5.048,PASS
923,5.037,PASS
924,5.051,PASS
925,5.040,PASS
926,5.057,PASS
927,5.011,PASS
928,5.038,PASS
929,5.053,PASS
930,5.048,PASS
931,5.020,PASS
932,5.010,PASS
933,5.007,PASS
934,5.025,PASS
935,5.055,PASS
936,5.012,PASS
937,5.051,PASS
938,5.016,PASS
939,5.032,PASS
940,5.036,PASS
941,5.018,PASS
942,5.027,PASS
943,5.033,PASS
944,5.088,PASS
945,5.065,PASS
946,5.059,PASS
947,5.022,PASS
948,5.021,PASS
949,5.054,PASS
950,5.028,PASS
951,5.022,PASS
952,5.045,PASS
953,5.023,PASS
954,5.076,PASS
955,5.018,PASS
956,5.054,PASS
957,5.034,PASS
958,5.058,PASS
959,5.057,PASS
960,5.065,PASS
961,5.062,PASS
962,5.038,PASS
963,5.103,PASS
964,5.054,PASS
965,5.015,PASS
966,5.048,PASS
967,5.037,PASS
968,5.031,PASS
969,5.013,PASS
970,5.028,PASS
971,5.032,PASS
972,5.045,PASS
973,5.060,PASS
974,5.024,PASS
975,5.055,PASS
976,5.025,PASS
977,5.013,PASS
978,5.052,PASS
979,5.045,PASS
980,5.025,PASS
981,5.047,PASS
982,5.047,PASS
983,5.029,PASS
984,5.047,PASS
985,5.036,PASS
986,5.040,PASS
987,5.054,PASS
988,5.038,PASS
989,5.061,PASS
990,5.052,PASS
991,5.027,PASS
992,5.042,PASS
993,5.027,PASS
994,5.062,PASS
995,5.029,PASS
996,5.088,PASS
997,5.057,PASS
998,5.045,PASS
999,5.025,PASS
1000,5.030,PASS
1001,5.072,PASS
1002,5.053,PASS
1003,5.040,PASS
1004,5.029,PASS
1005,5.009,PASS
1006,5.025,PASS
1007,5.039,PASS
1008,5.056,PASS
1009,5.039,PASS
1010,5.103,PASS
1011,5.033,PASS
1012,5.067,PASS
1013,5.025,PASS
1014,5.082,PASS
1015,5.020,PASS
1016,5.073,PASS
1017,5.034,PASS
1018,5.034,PASS
1019,5.037,PASS
1020,5.019,PASS
1021,5.042,PASS
1022,5.029,PASS
1023,5.033,PASS
1024,5.027,PASS
1025,5.027,PASS
1026,5.043,PASS
1027,5.047,PASS
1028,5.041,PASS
1029,5.021,PASS
1030,5.052,PASS
1031,5.039,PASS
1032,5.018,PASS
1033,5.020,PASS
1034,5.019,PASS
1035,5.060,PASS
1036,5.037,PASS
1037,5.089,PASS
1038,5.094,PASS
1039,5.066,PASS
1040,5.041,PASS
1041,5.009,PASS
1042,5.011,PASS
1043,5.025,PASS
1044,5.018,PASS
1045,5.022,PASS
1046,5.042,PASS
1047,5.062,PASS
1048,5.072,PASS
1049,5.060,PASS
1050,5.030,PASS
1051,5.046,PASS
1052,5.054,PASS
1053,5.040,PASS
1054,5.060,PASS
1055,5.046,PASS
1056,5.024,PASS
1057,5.067,PASS
1058,5.008,PASS
1059,5.062,PASS
1060,5.061,PASS
1061,5.022,PASS
1062,5.018,PASS
1063,5.006,PASS
1064,5.032,PASS
1065,5.027,PASS
1066,5.005,PASS
1067,5.035,PASS
1068,5.037,PASS
1069,5.017,PASS
1070,5.070,PASS
1071,5.076,PASS
1072,5.061,PASS
1073,5.055,PASS
1074,5.030,PASS
1075,5.042,PASS
1076,5.031,PASS
1077,5.086,PASS
1078,5.010,PASS
1079,5.033,PASS
1080,5.053,PASS
1081,5.034,PASS
1082,5.022,PASS
1083,5.028,PASS
1084,5.059,PASS
1085,5.050,PASS
1086,5.048,PASS
1087,5.016,PASS
1088,5.022,PASS
1089,5.031,PASS
1090,5.044,PASS
1091,5.062,PASS
1092,5.032,PASS
1093,5.055,PASS
1094,5.059,PASS
1095,5.056,PASS
1096,5.042,PASS
1097,5.049,PASS
1098,5.067,PASS
1099,5.043,PASS
1100,5.032,PASS
1101,5.016,PASS
1102,5.034,PASS
1103,5.097,PASS
1104,5.053,PASS
1105,5.019,PASS
1106,4.993,PASS
1107,5.075,PASS
1108,5.072,PASS
1109,5.067,PASS
1110,5.027,PASS
1111,5.023,PASS
1112,5.060,PASS
1113,5.079,PASS
1114,5.056,PASS
1115,5.072,PASS
1116,5.028,PASS
1117,5.041,PASS
1118,5.060,PASS
1119,5.080,PASS
1120,5.027,PASS
1121,5.028,PASS
1122,5.059,PASS
1123,5.027,PASS
1124,5.045,PASS
1125,5.048,PASS
1126,5.031,PASS
1127,5.067,PASS
1128,5.049,PASS
1129,5.039,PASS
1130,5.047,PASS
1131,5.055,PASS
1132,5.037,PASS
1133,5.076,PASS
1134,5.066,PASS
1135,5.038,PASS
1136,5.022,PASS
1137,5.048,PASS
1138,5.043,PASS
1139,5.047,PASS
1140,5.075,PASS
1141,5.048,PASS
1142,5.060,PASS
1143,5.081,PASS
1144,5.018,PASS
1145,5.003,PASS
1146,5.075,PASS
1147,5.014,PASS
1148,5.005,PASS
1149,5.009,PASS
1150,5.029,PASS
1151,5.058,PASS
1152,5.042,PASS
1153,5.030,PASS
1154,5.020,PASS
1155,5.093,PASS
1156,5.025,PASS
1157,5.066,PASS
1158,5.066,PASS
1159,5.030,PASS
1160,5.017,PASS
1161,5.022,PASS
1162,5.021,PASS
1163,5.080,PASS
1164,5.022,PASS
1165,5.028,PASS
1166,5.022,PASS
1167,5.018,PASS
1168,5.032,PASS
1169,5.044,PASS
1170,5.046,PASS
1171,5.030,PASS
1172,5.053,PASS
1173,5.004,PASS
1174,5.053,PASS
1175,5.019,PASS
1176,5.016,PASS
1177,5.028,PASS
1178,5.028,PASS
1179,5.037,PASS
1180,5.033,PASS
1181,5.062,PASS
1182,5.043,PASS
1183,5.017,PASS
1184,5.060,PASS
1185,5.029,PASS
1186,5.032,PASS
1187,5.048,PASS
1188,5.025,PASS
1189,5.048,PASS
1190,5.071,PASS
1191,5.049,PASS
1192,5.042,PASS
1193,5.043,PASS
1194,5.044,PASS
1195,5.037,PASS
1196,5.031,PASS
1197,5.026,PASS
1198,5.023,PASS
1199,5.043,PASS
1200,5.044,PASS
1201,5.019,PASS
1202,5.105,PASS
1203,5.027,PASS
1204,5.029,PASS
1205,5.032,PASS
1206,5.045,PASS
1207,5.021,PASS
1208,5.034,PASS
1209,5.030,PASS
1210,5.064,PASS
1211,5.052,PASS
1212,5.044,PASS
1213,5.047,PASS
1214,5.041,PASS
1215,5.011,PASS
1216,5.027,PASS
1217,5.028,PASS
1218,5.061,PASS
1219,5.034,PASS
1220,5.062,PASS
1221,5.046,PASS
1222,5.026,PASS
1223,5.010,PASS
1224,5.043,PASS
1225,5.020,PASS
1226,5.047,PASS
1227,5.045,PASS
1228,5.022,PASS
1229,5.038,PASS
1230,5.045,PASS
1231,5.031,PASS
1232,5.061,PASS
1233,5.040,PASS
1234,5.077,PASS
1235,5.033,PASS
1236,5.018,PASS
1237,5.044,PASS
1238,5.076,PASS
1239,5.039,PASS
1240,5.067,PASS
1241,5.056,PASS
1242,5.046,PASS
1243,5.013,PASS
1244,5.040,PASS
1245,5.030,PASS
1246,5.057,PASS
1247,5.017,PASS
1248,5.037,PASS
1249,5.013,PASS
1250,5.062,PASS
1251,5.020,PASS
1252,5.023,PASS
1253,5.076,PASS
1254,5.078,PASS
1255,5.085,PASS
1256,5.061,PASS
1257,5.022,PASS
1258,5.031,PASS
1259,5.039,PASS
1260,5.084,PASS
1261,5.025,PASS
1262,5.016,PASS
1263,5.048,PASS
1264,5.029,PASS
1265,5.052,PASS
1266,5.025,PASS
1267,5.071,PASS
1268,5.042,PASS
1269,5.035,PASS
1270,5.033,PASS
1271,5.007,PASS
1272,5.053,PASS
1273,5.003,PASS
1274,5.052,PASS
1275,5.069,PASS
1276,5.027,PASS
1277,5.071,PASS
1278,5.058,PASS
1279,5.057,PASS
1280,5.052,PASS
1281,5.029,PASS
1282,5.024,PASS
1283,5.046,PASS
1284,5.052,PASS
1285,5.037,PASS
1286,5.022,PASS
1287,5.064,PASS
1288,5.037,PASS
1289,5.015,PASS
1290,5.014,PASS
1291,5.027,PASS
1292,5.018,PASS
1293,5.019,PASS
1294,5.033,PASS
1295,5.047,PASS
1296,5.067,PASS
1297,5.045,PASS
1298,5.046,PASS
1299,5.100,PASS
1300,5.018,PASS
1301,5.026,PASS
1302,5.030,PASS
1303,5.003,PASS
1304,5.060,PASS
1305,5.082,PASS
1306,5.041,PASS
1307,5.042,PASS
1308,5.057,PASS
1309,5.017,PASS
1310,5.013,PASS
1311,5.052,PASS
1312,5.028,PASS
1313,5.052,PASS
1314,5.030,PASS
1315,5.045,PASS
1316,5.056,PASS
1317,5.018,PASS
1318,5.032,PASS
1319,5.062,PASS
1320,5.012,PASS
1321,5.009,PASS
1322,5.027,PASS
1323,5.065,PASS
1324,5.068,PASS
1325,5.033,PASS
1326,5.046,PASS
1327,5.060,PASS
1328,5.032,PASS
1329,5.019,PASS
1330,5.057,PASS
1331,5.042,PASS
1332,5.083,PASS
1333,5.022,PASS
1334,5.026,PASS
1335,5.023,PASS
1336,5.022,PASS
1337,5.028,PASS
1338,5.041,PASS
1339,5.079,PASS
1340,5.037,PASS
1341,5.033,PASS
1342,5.035,PASS
1343,5.062,PASS
1344,5.056,PASS
1345,5.050,PASS
1346,5.046,PASS
1347,5.060,PASS
1348,5.060,PASS
1349,5.058,PASS
1350,5.049,PASS
1351,5.039,PASS
1352,5.030,PASS
1353,5.021,PASS
1354,5.034,PASS
1355,5.045,PASS
1356,5.030,PASS
1357,5.027,PASS
1358,5.043,PASS
1359,5.036,PASS
1360,5.017,PASS
1361,5.045,PASS
1362,5.045,PASS
1363,5.075,PASS
1364,5.022,PASS
1365,5.045,PASS
1366,5.016,PASS
1367,5.028,PASS
1368,5.085,PASS
1369,5.055,PASS
1370,5.048,PASS
1371,5.072,PASS
1372,5.017,PASS
1373,5.066,PASS
1374,5.030,PASS
1375,5.035,PASS
1376,5.053,PASS
1377,5.048,PASS
1378,5.077,PASS
1379,5.015,PASS
1380,5.064,PASS
1381,5.056,PASS
1382,5.035,PASS
1383,5.054,PASS
1384,5.030,PASS
1385,5.027,PASS
1386,5.016,PASS
1387,5.044,PASS
1388,5.009,PASS
1389,5.053,PASS
1390,5.028,PASS
1391,5.058,PASS
1392,5.076,PASS
1393,5.031,PASS
1394,5.014,PASS
1395,5.041,PASS
1396,5.022,PASS
1397,5.037,PASS
1398,5.023,PASS
1399,5.087,PASS
1400,5.003,PASS
1401,5.018,PASS
1402,5.003,PASS
1403,5.043,PASS
1404,5.033,PASS
1405,5.048,PASS
1406,5.024,PASS
1407,5.038,PASS
1408,5.043,PASS
1409,5.041,PASS
1410,5.049,PASS
1411,5.034,PASS
1412,5.043,PASS
1413,5.022,PASS
1414,5.030,PASS
1415,5.032,PASS
1416,5.048,PASS
1417,5.029,PASS
1418,5.054,PASS
1419,5.036,PASS
1420,5.040,PASS
1421,5.060,PASS
1422,5.048,PASS
1423,5.050,PASS
1424,5.072,PASS
1425,5.048,PASS
1426,5.064,PASS
1427,5.028,PASS
1428,5.044,PASS
1429,5.047,PASS
1430,5.033,PASS
1431,5.045,PASS
1432,5.082,PASS
1433,5.043,PASS
1434,5.059,PASS
1435,5.039,PASS
1436,5.009,PASS
1437,5.047,PASS
1438,5.053,PASS
1439,5.036,PASS
1440,5.096,PASS
1441,5.035,PASS
1442,5.036,PASS
1443,5.051,PASS
1444,5.066,PASS
1445,5.035,PASS
1446,5.043,PASS
1447,5.044,PASS
1448,5.082,PASS
1449,5.056,PASS
1450,5.028,PASS
1451,5.087,PASS
1452,5.041,PASS
1453,5.018,PASS
1454,5.018,PASS
1455,5.008,PASS
1456,5.028,PASS
1457,5.068,PASS
1458,5.027,PASS
1459,5.053,PASS
1460,5.046,PASS
1461,5.037,PASS
1462,5.077,PASS
1463,5.014,PASS
1464,5.070,PASS
1465,5.040,PASS
1466,5.000,PASS
1467,5.052,PASS
1468,5.053,PASS
1469,5.067,PASS
1470,5.040,PASS
1471,5.071,PASS
1472,5.060,PASS
1473,5.040,PASS
1474,5.063,PASS
1475,5.043,PASS
1476,5.017,PASS
1477,5.020,PASS
1478,5.040,PASS
1479,5.031,PASS
1480,5.058,PASS
1481,5.038,PASS
1482,5.043,PASS
1483,5.043,PASS
1484,5.032,PASS
1485,5.071,PASS
1486,5.048,PASS
1487,5.023,PASS
1488,5.021,PASS
1489,5.034,PASS
1490,5.062,PASS
1491,5.001,PASS
1492,5.020,PASS
1493,5.054,PASS
1494,5.047,PASS
1495,5.058,PASS
1496,5.032,PASS
1497,5.080,PASS
1498,5.060,PASS
1499,5.039,PASS
1500,5.033,PASS
1501,5.010,PASS
1502,5.036,PASS
1503,5.007,PASS
1504,5.066,PASS
1505,5.032,PASS
1506,5.032,PASS
1507,5.063,PASS
1508,5.049,PASS
1509,5.059,PASS
1510,5.029,PASS
1511,5.027,PASS
1512,5.038,PASS
1513,5.067,PASS
1514,5.035,PASS
1515,5.041,PASS
1516,5.010,PASS
1517,5.050,PASS
1518,5.077,PASS
1519,5.057,PASS
1520,5.024,PASS
1521,5.046,PASS
1522,5.032,PASS
1523,5.017,PASS
1524,5.048,PASS
1525,5.035,PASS
1526,5.025,PASS
1527,5.077,PASS
1528,5.005,PASS
1529,5.034,PASS
1530,5.047,PASS
1531,5.037,PASS
1532,5.060,PASS
1533,5.082,PASS
1534,5.048,PASS
1535,5.027,PASS
1536,5.038,PASS
1537,5.033,PASS
1538,5.087,PASS
1539,5.050,PASS
1540,5.014,PASS
1541,5.063,PASS
1542,5.048,PASS
1543,5.049,PASS
1544,5.032,PASS
1545,5.042,PASS
1546,5.041,PASS
1547,5.044,PASS
1548,5.062,PASS
1549,5.053,PASS
1550,5.042,PASS
1551,5.015,PASS
1552,5.077,PASS
1553,5.024,PASS
1554,5.039,PASS
1555,5.018,PASS
1556,5.036,PASS
1557,5.038,PASS
1558,5.019,PASS
1559,5.037,PASS
1560,5.096,PASS
1561,5.048,PASS
1562,5.027,PASS
1563,5.027,PASS
1564,5.025,PASS
1565,5.082,PASS
1566,5.044,PASS
1567,5.051,PASS
1568,5.053,PASS
1569,5.053,PASS
1570,5.014,PASS
1571,5.013,PASS
1572,5.030,PASS
1573,5.022,PASS
1574,5.018,PASS
1575,5.095,PASS
1576,5.067,PASS
1577,5.062,PASS
1578,5.022,PASS
1579,5.018,PASS
1580,5.035,PASS
1581,5.017,PASS
1582,5.077,PASS
1583,5.051,PASS
1584,5.035,PASS
1585,5.022,PASS
1586,5.010,PASS
1587,5.030,PASS
1588,5.032,PASS
1589,5.021,PASS
1590,5.033,PASS
1591,5.013,PASS
1592,5.042,PASS
1593,5.010,PASS
1594,5.068,PASS
1595,5.064,PASS
1596,5.059,PASS
1597,5.015,PASS
1598,5.040,PASS
1599,5.039,PASS
1600,5.060,PASS
1601,5.015,PASS
1602,5.028,PASS
1603,5.013,PASS
1604,5.047,PASS
1605,5.027,PASS
1606,5.058,PASS
1607,5.055,PASS
1608,5.022,PASS
1609,5.028,PASS
1610,5.059,PASS
1611,5.062,PASS
1612,5.054,PASS
1613,5.021,PASS
1614,5.095,PASS
1615,5.057,PASS
1616,5.028,PASS
1617,5.053,PASS
1618,5.074,PASS
1619,5.055,PASS
1620,5.046,PASS
1621,5.028,PASS
1622,5.047,PASS
1623,5.051,PASS
1624,5.062,PASS
1625,5.053,PASS
1626,5.030,PASS
1627,5.043,PASS
1628,5.043,PASS
1629,5.064,PASS
1630,5.048,PASS
1631,5.062,PASS
1632,5.037,PASS
1633,5.024,PASS
1634,5.007,PASS
1635,5.059,PASS
1636,5.046,PASS
1637,5.042,PASS
1638,5.016,PASS
1639,5.059,PASS
1640,5.027,PASS
1641,5.059,PASS
1642,5.019,PASS
1643,5.037,PASS
1644,5.079,PASS
1645,5.042,PASS
1646,5.027,PASS
1647,5.044,PASS
1648,5.030,PASS
1649,5.050,PASS
1650,5.128,PASS
1651,5.008,PASS
1652,5.037,PASS
1653,5.013,PASS
1654,5.022,PASS
1655,5.052,PASS
1656,5.054,PASS
1657,5.008,PASS
1658,5.032,PASS
1659,5.072,PASS
1660,5.045,PASS
1661,5.028,PASS
1662,5.075,PASS
1663,5.030,PASS
1664,5.029,PASS
1665,5.020,PASS
1666,5.027,PASS
1667,5.035,PASS
1668,5.053,PASS
1669,5.037,PASS
1670,5.027,PASS
1671,5.041,PASS
1672,5.022,PASS
1673,5.080,PASS
1674,5.077,PASS
1675,5.033,PASS
1676,5.034,PASS
1677,5.037,PASS
1678,5.013,PASS
1679,5.041,PASS
1680,5.025,PASS
1681,5.073,PASS
1682,5.051,PASS
1683,5.035,PASS
1684,5.055,PASS
1685,5.036,PASS
1686,5.064,PASS
1687,5.045,PASS
1688,5.099,PASS
1689,5.051,PASS
1690,5.065,PASS
1691,5.027,PASS
1692,5.035,PASS
1693,5.072,PASS
1694,5.018,PASS
1695,5.029,PASS
1696,5.032,PASS
1697,5.081,PASS
1698,5.048,PASS
1699,5.052,PASS
1700,5.022,PASS
1701,5.038,PASS
1702,5.053,PASS
1703,5.052,PASS
1704,5.003,PASS
1705,5.047,PASS
1706,5.031,PASS
1707,5.049,PASS
1708,5.020,PASS
1709,5.057,PASS
1710,5.022,PASS
1711,5.046,PASS
1712,5.049,PASS
1713,5.057,PASS
1714,5.062,PASS
1715,5.046,PASS
1716,5.018,PASS
1717,5.037,PASS
1718,5.044,PASS
1719,5.058,PASS
1720,5.082,PASS
1721,5.087,PASS
1722,5.034,PASS
1723,5.051,PASS
1724,5.041,PASS
1725,5.018,PASS
1726,5.013,PASS
1727,5.013,PASS
1728,5.030,PASS
1729,5.044,PASS
1730,5.077,PASS
1731,5.008,PASS
1732,5.056,PASS
1733,5.017,PASS
1734,5.021,PASS
1735,5.062,PASS
1736,5.028,PASS
1737,5.060,PASS
1738,5.078,PASS
1739,5.065,PASS
1740,5.071,PASS
1741,5.050,PASS
1742,5.037,PASS
1743,5.052,PASS
1744,4.998,PASS
1745,5.063,PASS
1746,5.042,PASS
1747,5.027,PASS
1748,5.070,PASS
1749,5.064,PASS
1750,5.024,PASS
1751,5.018,PASS
1752,5.000,PASS
1753,5.012,PASS
1754,5.021,PASS
1755,5.012,PASS
1756,5.048,PASS
1757,5.056,PASS
1758,5.062,PASS
1759,5.058,PASS
1760,5.052,PASS
1761,5.022,PASS
1762,5.054,PASS
1763,5.032,PASS
1764,5.046,PASS
1765,5.042,PASS
1766,5.023,PASS
1767,5.048,PASS
1768,5.027,PASS
1769,5.059,PASS
1770,5.013,PASS
1771,5.093,PASS
1772,5.058,PASS
1773,5.041,PASS
1774,5.051,PASS
1775,5.025,PASS
1776,5.024,PASS
1777,5.082,PASS
1778,5.046,PASS
1779,5.057,PASS
1780,5.035,PASS
1781,5.032,PASS
1782,5.043,PASS
1783,5.052,PASS
1784,5.040,PASS
1785,5.043,PASS
1786,5.058,PASS
1787,5.030,PASS
1788,5.018,PASS
1789,5.072,PASS
1790,5.052,PASS
1791,5.046,PASS
1792,5.037,PASS
1793,5.058,PASS
1794,5.057,PASS
1795,5.036,PASS
1796,5.068,PASS
1797,5.021,PASS
1798,5.030,PASS
1799,5.013,PASS
1800,5.063,PASS
1801,5.026,PASS
1802,5.037,PASS
1803,5.030,PASS
1804,5.042,PASS
1805,5.040,PASS
1806,5.038,PASS
1807,5.060,PASS
1808,5.082,PASS
1809,5.070,PASS
1810,5.030,PASS
1811,5.029,PASS
1812,5.018,PASS
1813,5.038,PASS
1814,5.014,PASS
1815,5.053,PASS
1816,5.064,PASS
1817,5.038,PASS
1818,5.059,PASS
1819,5.005,PASS
1820,5.073,PASS
1821,5.029,PASS
1822,5.008,PASS
1823,5.067,PASS
1824,5.047,PASS
1825,5.030,PASS
1826,5.046,PASS
1827,4.990,PASS
1828,5.046,PASS
1829,5.046,PASS
1830,5.019,PASS
1831,5.064,PASS
1832,5.023,PASS
1833,5.049,PASS
1834,5.039,PASS
1835,5.015,PASS
1836,5.028,PASS
1837,5.063,PASS
1838,5.051,PASS
1839,5.032,PASS
1840,5.055,PASS
1841,5.041,PASS
1842,5.041,PASS
1843,5.043,PASS
1844,5.062,PASS
1845,5.022,PASS
1846,5.045,PASS
1847,5.044,PASS
1848,5.036,PASS
1849,5.059,PASS
1850,5.087,PASS
1851,5.017,PASS
1852,5.043,PASS
1853,5.039,PASS
1854,5.035,PASS
1855,5.053,PASS
1856,5.023,PASS
1857,5.016,PASS
1858,5.056,PASS
1859,5.057,PASS
1860,5.032,PASS
1861,5.037,PASS
1862,5.030,PASS
1863,5.070,PASS
1864,5.028,PASS
1865,5.060,PASS
1866,5.045,PASS
1867,5.054,PASS
1868,5.010,PASS
1869,5.099,PASS
1870,5.037,PASS
1871,5.080,PASS
1872,5.058,PASS
1873,5.033,PASS
1874,5.038,PASS
1875,5.048,PASS
1876,5.038,PASS
1877,5.043,PASS
1878,5.031,PASS
1879,5.003,PASS
1880,5.053,PASS
1881,5.042,PASS
1882,5.024,PASS
1883,5.038,PASS
1884,5.011,PASS
1885,5.069,PASS
1886,5.046,PASS
1887,5.012,PASS
1888,5.030,PASS
1889,5.043,PASS
1890,5.059,PASS
1891,5.075,PASS
1892,5.069,PASS
1893,5.029,PASS
1894,5.053,PASS
1895,5.032,PASS
1896,5.043,PASS
1897,5.028,PASS
1898,5.059,PASS
1899,5.048,PASS
1900,5.028,PASS
1901,5.061,PASS
1902,5.059,PASS
1903,5.036,PASS
1904,5.097,PASS
1905,5.019,PASS
1906,5.042,PASS
1907,5.044,PASS
1908,5.106,PASS
1909,5.041,PASS
1910,5.071,PASS
1911,5.048,PASS
1912,5.034,PASS
1913,5.016,PASS
1914,5.045,PASS
1915,5.051,PASS
1916,5.054,PASS
1917,5.087,PASS
1918,5.027,PASS
1919,5.024,PASS
1920,5.022,PASS
1921,5.058,PASS
1922,5.014,PASS
1923,5.022,PASS
1924,5.053,PASS
1925,5.026,PASS
1926,5.055,PASS
1927,5.039,PASS
1928,5.048,PASS
1929,5.033,PASS
1930,5.039,PASS
1931,5.019,PASS
1932,5.024,PASS
1933,5.003,PASS
1934,5.022,PASS
1935,5.059,PASS
1936,5.046,PASS
1937,5.077,PASS
1938,5.023,PASS
1939,5.037,PASS
1940,5.014,PASS
1941,5.062,PASS
1942,5.040,PASS
1943,5.019,PASS
1944,5.049,PASS
1945,5.043,PASS
1946,5.086,PASS
1947,5.062,PASS
1948,5.029,PASS
1949,5.012,PASS
1950,5.032,PASS
1951,5.052,PASS
1952,5.035,PASS
1953,5.029,PASS
1954,5.099,PASS
1955,5.082,PASS
1956,5.076,PASS
1957,5.019,PASS
1958,5.062,PASS
1959,5.022,PASS
1960,5.036,PASS
1961,5.038,PASS
1962,5.047,PASS
1963,5.041,PASS
1964,5.011,PASS
1965,5.046,PASS
1966,5.026,PASS
1967,5.047,PASS
1968,5.011,PASS
1969,5.045,PASS
1970,5.055,PASS
1971,5.000,PASS
1972,5.051,PASS
1973,5.030,PASS
1974,5.027,PASS
1975,5.046,PASS
1976,5.037,PASS
1977,5.037,PASS
1978,5.093,PASS
1979,5.043,PASS
1980,5.046,PASS
1981,5.064,PASS
1982,5.052,PASS
1983,5.074,PASS
1984,5.028,PASS
1985,5.062,PASS
1986,5.043,PASS
1987,5.057,PASS
1988,5.029,PASS
1989,5.037,PASS
1990,5.093,PASS
1991,5.024,PASS
1992,5.015,PASS
1993,5.023,PASS
1994,5.049,PASS
1995,5.053,PASS
1996,5.031,PASS
1997,5.043,PASS
1998,5.053,PASS
1999,5.037,PASS
2000,5.037,PASS

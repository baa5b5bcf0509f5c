run,date,rtl,lanes,stage,cells,flops,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,record
trial1,2026-12-25,first full RTL,2,place,140074,21447,-271,-126000,,0,,33355,trial-synthesis.rst
lanes1,2026-12-25,first full RTL (10 min later),1,synth,93854,15162,,,,,,27089,trial-synthesis.rst
slvt,2026-12-25,control cut round 1,2,place,,,-98,-39900,,0,,,placement-slvt.rst
place3,2026-12-25,control cut round 2,2,place,116417,18339,-26.2,-88.3,-5.6,0,,33142,placement-slvt.rst
route1,2026-12-25,frozen RTL of the session (LANES = 1),1,route,108262,15310,-10.4,-76,1.9,0,0,,routed-first.rst
route6,2026-12-25,frozen RTL of the session (LANES = 1),1,route,108262,15310,16.5,0,5.2,0,0,,routed-first.rst
mutants1,2026-12-25,frozen RTL of the session (LANES = 1),1,rtl,,,,,,,,,mutants-first.rst
ci1,2026-12-26,landed RTL (commit e2cc5dd),1,route,109532,15310,-2.8,-2.8,1.6,0,0,,routed-first.rst
ci3,2026-12-26,landed RTL (commit e2cc5dd) and flow (a98b280),1,route,109532,15310,-2.8,-2.8,1.6,0,0,,routed-first.rst
full2,2026-12-26,landed RTL (commit e2cc5dd) before the ECO stage,1,signoff without bench,,,-1.9,-2.8,8.5,0,0,,signoff-first.rst
signoff1,2026-12-26,frozen RTL (commit 6afa6fe) and flow (6e37ed1),1,signoff,110054,15515,34.9,0,4.9,0,0,26970,signoff-first.rst
ci4,2026-12-26,frozen RTL (commit 6afa6fe) and flow (3040380),1,eco,110054,15515,27.2,0,6.4,0,0,26970,signoff-first.rst
slack2,2026-12-26,frozen RTL (commit 6afa6fe) and flow (6e37ed1),1,signoff slack only,110054,15515,34.9,0,4.9,,,,signoff-first.rst
ci5,2026-12-26,frozen RTL (commit 6afa6fe) and flow (3040380),1,eco,110054,15515,27.2,0,6.4,0,0,26970,signoff-first.rst
size1,2026-12-26,frozen RTL (commit 6afa6fe) and flow (6e37ed1),1,size report on the signoff1 layout,110054,15515,,,,,,,size-as-built.rst
line-rate1,2026-12-26,frozen RTL (commit 6afa6fe) and commit 1d66124,1,rtl,,,,,,,,,line-rate.rst
views1,2026-12-26,frozen RTL (commit 6afa6fe) and flow (6e37ed1) with the views of commit d7ccb63,1,views and readback,110054,15515,,,,,,26970,views-first.rst
mutants3a,2026-12-26,frozen RTL (commit 6afa6fe) and bench (b6995b7),1,rtl,,,,,,,,,mutants-third.rst
mutants3,2026-12-26,frozen RTL (commit 6afa6fe) and bench (8d61a21),1,rtl,,,,,,,,,mutants-third.rst
faults1,2026-12-26,frozen RTL (commit 6afa6fe) with the bench of d15f22c,1,signoff faults only,,,,,,,,,faults-first.rst
bench1,2026-12-26,commit ae7d8d4 (M-10 fix),1,sign-off design and bench,,,,,,,,,lookup-model.rst
signoff2,2026-12-26,commit 1d66124 (write-after-read at the drain),1,signoff,,15778,15.4,0,8.2,0,0,27170,signoff-second.rst
slew1,2026-12-26,commit ae7d8d4 (M-10) with the ECO's slew repair,1,signoff slack and electrical only,,15778,,,,,,,signoff-second.rst
war1,2026-12-26,RTL of 738a59e with the hold of one write line K reading line K ^ 2 (scratch copy) and bench 708886c,1,rtl,,,,,,,,,mutants-third.rst
mutants3b,2026-12-26,RTL of 738a59e and bench 708886c,1,rtl,,,,,,,,,mutants-third.rst
tree1,2026-12-26,commit 0449ef1 (late leaf buffers),1,eco and own clock-tree check,,,15.7,0,6.9,0,0,,signoff-second.rst
size2,2026-12-26,commit 0449ef1 (run signoff3 layout),1,size report,112064,15778,,,,,,,size-as-built.rst
ci6,2026-12-26,commit ee25451 (layout of 0449ef1),1,eco,112064,15778,15.7,0,6.9,0,0,,signoff-second.rst
model2,2026-12-26,RTL of commit 1d66124 (write-after-read at the drain) with the pipeline model of 97ea03f,1,protocol models,,,,,,,,,lookup-model.rst
signoff3,2026-12-26,commit 0449ef1 (closure),1,signoff,112064,15778,24.4,0,6.1,0,0,30433,signoff-third.rst
release1,2026-12-26,commit 0449ef1 (closure build),1,signoff --release,112064,15778,24.4,0,6.1,0,0,30433,signoff-third.rst
lane1,2026-12-26,ime_aes_lane of commit ea33a24 (flow of c93aebd),1,eco,24331,3453,29.6,0,7.7,0,0,3738,lane-flow-first.rst
lane-signoff1,2026-12-26,ime_aes_lane of commit ea33a24 (layout of lane1),1,signoff,24331,3453,32.9,0,7.7,0,0,3738,lane-signoff-first.rst
lane5,2026-12-26,ime_aes_lane of commit ea33a24 (flow of 4469725: signals on M2-M5),1,eco,24413,3453,32.3,0,9.9,0,0,3738,lane-layers.rst
line-rate2,2026-12-26,commit ea33a24 and commit addd5ed with the lane-slot probe bound in,2,rtl,,,,,,,,,line-rate-two.rst
line-rate2a,2026-12-26,commit ea33a24 and commit addd5ed with the lane-slot probe bound in,1,rtl,,,,,,,,,line-rate-two.rst
faults2,2026-12-26,commit addd5ed with each of three planted faults (scratch copies) at both sizes,2,rtl,,,,,,,,,line-rate-two.rst
unit2,2026-12-26,commit addd5ed,2,unit benches,,,,,,,,,line-rate-two.rst
rtl1,2026-12-26,commit addd5ed,1,sign-off lock design and bench,,,,,,,,,line-rate-two.rst
lane-signoff2,2026-12-26,ime_aes_lane of commit ea33a24 (layout of lane5) with the top RTL of cb788ae,2,signoff,24413,3453,38.0,0,9.4,0,0,3710,lane-signoff-second.rst
top2-synth1,2026-12-26,commit 72f4cce (IME_LANES = 2; lanes as black boxes),2,synth,72456,12412,,,,,,23999,top2-floorplan.rst
top2-place1,2026-12-26,commit 72f4cce with the lane views of the clock-tree stage,2,place,,12412,-130.3,-26519,,11248,,,top2-floorplan.rst
top2-place2,2026-12-26,commit 72f4cce with the lane views of the clock-tree stage,2,place,,12412,-98.9,-9161,,21123,,,top2-floorplan.rst
top2-place3,2026-12-26,commit 72f4cce with the lane views of the clock-tree stage,2,place,,12412,-203.2,-47410,,0,,,top2-floorplan.rst
top2-cts3,2026-12-26,commit 72f4cce with the lane views of the clock-tree stage,2,cts (global route failed),,12412,-161.4,-47901,10.0,15105,,,top2-floorplan.rst
top2-place4,2026-12-26,commit 72f4cce with the lane views of the clock-tree stage,2,place,,12412,-502.9,-91961,,,,,top2-floorplan.rst
top2-cts4,2026-12-26,commit 72f4cce with the lane views of the clock-tree stage,2,cts,,12412,-315.0,-94207,2.1,4478,,,top2-floorplan.rst
top2-ir1,2026-12-26,commit 72f4cce with the lane views of the clock-tree stage,2,IR on the clock-tree database,,,,,,,,,top2-ir.rst
top2-place5,2026-12-26,"RTL of 72f4cce, lane views on M2-M5, flow of 25cc9fe",2,place,,12412,-47.9,-878,,0,,53160,top2-route.rst
top2-cts5,2026-12-26,"RTL of 72f4cce, lane views on M2-M5, flow of 59da403 without its chain choice and gate move",2,cts,,12412,-57.9,-861,8.1,,,53160,top2-route.rst
top2-cts7,2026-12-26,"RTL of 72f4cce, lane views on M2-M5, flow of 59da403",2,cts,,12412,-58.9,-1902,10.0,,,53160,top2-route.rst
top2-route7,2026-12-26,"RTL of 72f4cce, lane views on M2-M5, flow of 59da403",2,route,,12412,-97.2,-34587,1.3,79,0,53160,top2-route.rst
top2-eco7,2026-12-26,"RTL of 72f4cce, lane views on M2-M5, flow of 59da403",2,eco,,12412,-64.3,-25728,5.0,,0,53160,top2-route.rst
top2-eco8,2026-12-26,"RTL of 72f4cce, lane views on M2-M5, flow of 59da403 with late leaves moved in the ECO (taken back)",2,eco,,12412,-96.4,-52161,5.1,,0,53160,top2-route.rst
top2-eco9,2026-12-26,"RTL of 72f4cce, lane views on M2-M5, flow of 59da403 with the lane chain sizing of 7d7b1a8",2,eco,,12412,-73.7,-35501,5.2,,0,53160,top2-route.rst
top2-eco11,2026-12-26,"RTL of 72f4cce, lane views on M2-M5, flow of 4ea403e",2,eco,,12412,-70.8,-33958,5.2,79,0,53160,top2-route.rst
top2-place12,2026-12-26,"RTL of 72f4cce, lane views on M2-M5, flow of ea47bea",2,place,,12412,-7.7,-11,,0,,53160,top2-route.rst
top2-cts12,2026-12-26,"RTL of 72f4cce, lane views on M2-M5, flow of ea47bea",2,cts,,12412,-44.9,-1295,10.0,,,53160,top2-route.rst
top2-route12,2026-12-26,"RTL of 72f4cce, lane views on M2-M5, flow of ea47bea",2,route,93564,12412,-58.5,-2761,7.6,10,0,53160,top2-route.rst
top2-eco12,2026-12-26,"RTL of 72f4cce, lane views on M2-M5, flow of ea47bea",2,eco and GDS,93564,12412,-55.0,-1298,5.4,10,0,53160,top2-route.rst
top2-eco13,2026-12-26,"RTL of 72f4cce, lane views on M2-M5, flow of ea47bea with late clock gates moved in the ECO (taken back)",2,eco,,12412,-55.0,-1025,5.4,10,0,53160,top2-route.rst
top2-ir2,2026-12-26,"RTL of 72f4cce, lane views on M2-M5, flow of ea47bea",2,IR on the clock-tree database,,,,,,,,,top2-ir.rst
line-rate3,2026-12-26,commits cb788ae 495affe and 1943cd7 with the lane-slot probe bound in,2,rtl,,,,,,,,,line-rate-three.rst
line-rate3a,2026-12-26,commit 1943cd7 with the lane-slot probe bound in,1,rtl,,,,,,,,,line-rate-three.rst
faults3,2026-12-26,commit 1943cd7 with each of six planted faults (scratch copies),2,rtl,,,,,,,,,line-rate-three.rst
rtl2,2026-12-26,commit 1943cd7,1,sign-off design and bench,,,,,,,,,line-rate-three.rst
ci7,2026-12-26,commit ffddbb1 (clean clone),2,landing checks,,,,,,,,,ci-two-levels.rst
onelevel4,2026-12-26,commit 865d5ac (the grade's frozen RTL at one lane),1,eco,112538,16082,27.1,0,6.2,0,0,,one-level-grade-rtl.rst
lane-signoff4,2026-12-26,ime_aes_lane of commit ea33a24 (layout of lane5) with the top RTL of 865d5ac,2,signoff,24413,3453,38.0,0,9.4,0,0,3710,lane-signoff-third.rst
top2-place13,2026-12-26,frozen RTL of 865d5ac on the lane of lane5,2,place,,12716,-82.6,-3638,,0,,53160,top2-frozen.rst
top2-route2,2026-12-26,frozen RTL of 865d5ac on the lane of lane5 (flow of 865d5ac),2,eco and GDS,96683,12716,-70.2,-4430,5.3,,0,53160,top2-frozen.rst
checks2-frozen,2026-12-26,frozen RTL of 865d5ac: top2-route2 with the lane of lane5,2,own checks over both levels,,19622,-70.2,-4618,-0.5,,,,checks2-frozen.rst
top2-signoff1,2026-12-26,frozen RTL of 865d5ac (layout of top2-route2 with the mirrored lane misplaced in the GDS),2,signoff (stopped after LVS),96683,12716,,,,,,53160,top2-signoff-first.rst
top2-signoff2,2026-12-26,frozen RTL of 865d5ac (layout of top2-route2),2,signoff (first full pass),96683,12716,-63.0,,,,0,53160,top2-signoff-first.rst
views-top2a,2026-12-26,frozen RTL of 865d5ac: views of top2-route2 with the lane of lane5,2,own check of the top's views,,,,,,,,,views-top2.rst
top2-clock1,2026-12-26,frozen RTL of 865d5ac: trunk nets held to the clock layers,2,eco,,,-57.0,-1827,5.2,,0,,top2-clock.rst
top2-clock2,2026-12-26,frozen RTL of 865d5ac: and clock gates copied by the tree builder (equivalence gave no answer),2,eco,,,-75.8,-9117,4.8,,0,,top2-clock.rst
top2-clock3,2026-12-26,frozen RTL of 865d5ac: and repair closing the ends within reach,2,eco,,,-70.9,-272,5.2,,0,,top2-clock.rst
top2-clock4,2026-12-26,frozen RTL of 865d5ac: and enable launch registers up a level (25 ps bound),2,eco,,,-33.3,-130,6.2,,0,,top2-clock.rst
top2-clock5,2026-12-26,frozen RTL of 865d5ac: as top2-clock4 with a 20 ps bound,2,eco,,,-35.2,-1375,,,,,top2-clock.rst
top2-route3,2026-12-27,frozen RTL of 865d5ac: the flow of de2d231 (no copied gates) on the lane of lane5,2,eco and GDS,,12716,-63.3,-182,5.5,,0,53160,top2-clock.rst
onelevel5,2026-12-27,commit e3c21e9 (the grade's frozen RTL at one lane),1,signoff (whole; faults and record failed),112521,16082,27.3,0,3.9,,0,47140,one-level-grade-rtl.rst
checks2-route3,2026-12-27,frozen RTL of 865d5ac: top2-route3 with the lane of lane5,2,own checks over both levels,,19622,-63.3,-257.5,5.5,,,,top2-signoff-second.rst
top2-signoff3,2026-12-27,frozen RTL of 865d5ac (layout of top2-route3),2,signoff (second full pass; faults 25 of 27),74379,12716,-60.9,-174,1.5,,0,53160,top2-signoff-second.rst
onelevel6,2026-12-27,commit 227d4e6 (the grade's RTL at one lane; new outline),1,eco,,,12.0,0,9.8,,0,47989,one-level-grade-rtl.rst
unit3,2026-12-27,commit 15f21e8,1,unit benches (smoke bench and a scratch copy with a later register drive),,,,,,,,,unit-smoke.rst
faults4,2026-12-27,commit 15f21e8 with each of four planted faults (scratch copies) at two lanes and two at one lane,2,rtl (every bench run at seeds 1 to 5),,,,,,,,,faults-two-lanes.rst
rtl3,2026-12-27,commit 9ee2449 (workload run at seed 3 added),2,signoff design and bench,,,,,,,,,faults-two-lanes.rst
lookup1,2026-12-27,commit c25fe48 (IME_LANES = 2; lanes as timing views),2,synth,73658,12728,,,,,,31615,lookup-closure.rst
ocv-once,2026-12-27,frozen RTL of 865d5ac: top2-route3 with the lane of lane5 and the constraints of 2b2cf58,2,boundary timing over both levels (lane views against flat; slack the lesser of both),,,48.1,0,33.6,,,,ocv-once.rst
line-rate4,2026-12-27,commits 15f21e8 3165b51 and 8cdbcd4 with the lane-slot probe bound in,2,rtl,,,,,,,,,line-rate-four.rst
line-rate4a,2026-12-27,commit 8cdbcd4 with the lane-slot probe bound in,1,rtl,,,,,,,,,line-rate-four.rst
faults4,2026-12-27,commit 8cdbcd4 with each of three planted faults (scratch copies) at both sizes,2,rtl,,,,,,,,,line-rate-four.rst
rtl3,2026-12-27,commit 8cdbcd4,2,sign-off bench at both sizes,,,,,,,,,line-rate-four.rst
top2-synth4,2026-12-27,commit 8cdbcd4,2,synth,75123,12836,,,,,,31777,line-rate-four.rst
faults4a,2026-12-27,commit 8cdbcd4 with each of three planted faults (scratch copies),1,rtl,,,,,,,,,line-rate-four.rst
top2-trial1,2026-12-27,commits af4f693 and 8400c35 merged (split clock gates and the lookup's registered result; freeze outline),2,eco (func pass),,,-48.6,-4916,10.1,,,53160,top2-closure.rst
top2-trial2,2026-12-27,as top2-trial1 with launch moves for every end near failing,2,global route (stopped in the ECO),,,-77.9,-8463,,,,53160,top2-closure.rst
top2-route4,2026-12-27,commit 2d70b58 (closure RTL; new outline; small and late gate steps),2,eco,75882,12848,11.5,0,10.1,0,0,53807,top2-closure.rst
onelevel7,2026-12-27,commit 2d70b58 (closure RTL at one lane; new outline),1,eco,97707,16214,12.1,0,5.2,,0,47989,one-level-grade-rtl.rst
review-closure,2026-12-27,commit 2d70b58 (directed testbenches and the locked bench with a probe),2,rtl,,,,,,,,,review-closure.rst
review-closure-1,2026-12-27,commit 2d70b58 (directed testbenches),1,rtl,,,,,,,,,review-closure.rst
mut4,2026-12-27,"commit 2d70b58 with each of the five survivors of run fn2-s6 planted (scratch copies), directed benches",2,rtl,,,,,,,,,mutants-fourth.rst
lane-signoff5,2026-12-27,ime_aes_lane of lane5 with the closure RTL of a38537b,2,signoff (whole; PASS),24413,3453,38.0,0,9.4,0,0,3710,lane-signoff-fourth.rst
top2-route5,2026-12-27,commit a38537b (closure RTL; scan chains kept off synchronizer inputs),2,eco,75882,12848,-2.0,-2.0,10.1,0,0,53807,top2-closure.rst
checks2-route5,2026-12-27,commit a38537b: top2-route5 with the lane of lane5,2,own checks over both levels,,19690,-2.0,-2.0,10.1,,,,top2-closure.rst
top2-signoff4,2026-12-27,commit 2d70b58 (layout of top2-route4),2,signoff (stopped after 26 minutes: slack met but for the pending row; crossings FAIL on scan chain 0),75882,12848,,,,,0,53807,top2-closure.rst
top2-mutants5,2026-12-27,commit f523556 (closure RTL; early-return testbench as an extra bench),2,signoff mutants and coverage,,,,,,,,,mutants-fourth.rst
top2-signoff5,2026-12-27,commit a38537b (layout of top2-route5),2,signoff (whole; faults 28 of 32),75863,12848,-1.7,-1.7,6.4,,0,53807,top2-closure.rst
ci-one6,2026-12-27,commit f523556 (closure RTL at one lane; early-return testbench as an extra bench),1,signoff lock design bench mutants coverage (pass),,,,,,,,,mutants-fourth.rst
held-fill1,2026-12-27,commit 1178b3f with each of two planted faults (scratch copies),2,directed testbench held_fill at one and two lanes (clean passes; both faults fail),,,,,,,,,faults-held-fill.rst
top2-design6,2026-12-27,commit 50c38e5 (closure RTL; held-fill testbench as an extra bench),2,signoff design (pass),,,,,,,,,faults-held-fill.rst
top2-bm6,2026-12-27,commit 50c38e5 (closure RTL; held-fill testbench as an extra bench),2,signoff bench and mutants (pass; survivors 32 90 95 98),,,,,,,,,faults-held-fill.rst
top2-faults6,2026-12-27,commit 50c38e5 (closure RTL; held-fill testbench names two faults),2,signoff faults (32 of 32 caught; failed only on two pending rows then removed),,,,,,,,,faults-held-fill.rst
line-rate5,2026-12-27,commits 5fd7d88 and 41db969 with the lane-slot and fill park probes bound in,2,rtl,,,,,,,,,line-rate-five.rst
line-rate5a,2026-12-27,commits 5fd7d88 and 41db969 with the lane-slot and fill park probes bound in,1,rtl,,,,,,,,,line-rate-five.rst
rtl5,2026-12-27,commit 41db969,2,sign-off bench at both sizes,,,,,,,,,line-rate-five.rst
top2-synth5,2026-12-27,commit 41db969,2,synth,76378,12854,,,,,,31931,line-rate-five.rst
faults5,2026-12-27,commit 41db969 with faults lr5_fill_late_from_boundary (both sizes) and lr4_fill_direct_over_reservations (two lanes) in scratch copies,2,rtl,,,,,,,,,line-rate-five.rst
rtl5b,2026-12-27,commit 462e5e0 (late direct fills at two lanes only),1 and 2,rtl (sign-off bench at both sizes),,,,,,,,,line-rate-five.rst
review-late-fills,2026-12-27,commit 462e5e0 (late direct fills) and scratch copies without some checks of the later timings or with LATE_FILLS tied to 0,2,rtl (directed testbench and locked bench over seeds),,,,,,,,,review-late-fills.rst
faults6,2026-12-27,commit 4a52854 (late direct fills) with each bench-caught fault of the two-lane configuration in a scratch copy; two one-lane faults,2,rtl,,,,,,,,,faults-two-lanes.rst
faults6a,2026-12-27,commit 0c7e350 with each of three faults in scratch copies (held-fill and late-fill testbenches),2,rtl,,,,,,,,,faults-two-lanes.rst
top2-route6,2026-12-27,commit beab582 (late direct fills; gate reach and late-SRAM ECO steps),2,eco,76378,12854,10.4,0,8.7,0,0,53807,top2-closure.rst
top2-eco-leaf,2026-12-27,commit 76851a6 with leaf sizing in the ECO on top2-route5 (stopped in the route),2,eco (stopped),,,-8.1,,,1873,,53807,top2-closure.rst
one-signoff7,2026-12-27,commit 5fd7d88 (closure RTL at one lane; new outline),1,signoff (whole; faults and record fail on a stale row and old figures),114307,16214,16.6,0,2.3,,0,47989,one-level-grade-rtl.rst
cold-stream1,2026-12-27,commit 14de1de (cold-stream and release testbenches) with tl7_two_fill_slots and lr3_release_behind_pad in scratch copies,2,directed testbenches cold_stream and release_pad (clean passes at two lanes; both faults fail; cold_stream fails one lead check at one lane),,,,,,,,,faults-cold-stream.rst
release2-lane,2026-12-27,commit beab582 from a clean clone (make signoff-2lane THREADS=4 SIGNOFF_FLAGS=--record),2,signoff (whole; PASS),24413,3453,38.0,0,9.4,,0,5984,release-two.rst
release2-bars,2026-12-27,commit beab582 (signoff run --release of the lane on the build of release2-lane),2,signoff release bars (PASS),24413,3453,38.0,0,9.4,,0,5984,release-two.rst
release2-top,2026-12-27,commit beab582 from a clean clone (the same make),2,signoff (whole; FAIL on clock-pin slew; faults open),97243,12854,10.9,0,4.4,,0,53807,release-two.rst
release2-checks,2026-12-27,commit beab582 from a clean clone (the same make),2,own checks over both levels (clock tree and views-top2 fail),,,10.4,0,8.7,,,,release-two.rst
release1-again,2026-12-27,commit beab582 from a clean clone (make signoff THREADS=4 SIGNOFF_FLAGS=--record),1,signoff (whole; FAIL: routing rule check ended by the kernel for memory),115580,16220,11.1,0,8.0,,0,47989,release-two.rst
release1-routing,2026-12-27,commit beab582 (signoff run --only routing on the build of release1-again),1,signoff routing (PASS),,,,,,,0,47989,release-two.rst
faults7,2026-12-27,commit 10b39e8 on the build of the release runs (signoff --only faults of the two-lane configuration),2,signoff faults (PASS; 34 of 34),,,,,,,,,release-two.rst
port-faults,2026-12-28,commits 877a306 and c66ed75 (port-fault fixes; set-conflict testbench),1 and 2,rtl (directed testbenches; locked bench workload over seeds 1 to 80),,,,,,,,,port-faults.rst
mutants2-8,2026-12-28,commit 877a306,2,signoff mutants and coverage (pass; survivors 90 95 98),,,,,,,,,port-faults.rst
lane-signoff8,2026-12-28,commit 877a306 (lane RTL unchanged since beab582),2,signoff of the lane (whole; PASS),24413,3453,38.0,0,9.4,,0,5984,port-faults.rst
top2-route8,2026-12-28,commit e756a82 (port-fault fixes; scan surplus behind the lane chains; tree buffer sizing; late-SRAM ECO rule),2,eco,,13379,10.0,0,10.1,0,0,53807,port-faults.rst
checks2-8,2026-12-28,commit e756a82: top2-route8 with the lane of lane-signoff8,2,own checks over both levels (clock tree and views-top2 fail),,,9.6,0,9.8,,,,port-faults.rst
one-signoff8,2026-12-28,commit e756a82 (port-fault fixes at one lane; release 2.0 outline),1,signoff (whole; FAIL on faults: utilization_wide and tl9),116921,16749,25.7,0,6.6,,0,47989,port-faults.rst
top2-route9,2026-12-28,commit 145443e (RTL of 261557e; early port register buffers and 25 ps shift repair in the ECO),2,eco,,13379,10.2,0,10.1,0,0,53807,top2-eco9.rst
top2-timing9,2026-12-28,commit 145443e: top2-route9,2,signoff (timing and connectivity items only; FAIL on the two removed pending rows alone),,,7.9,0,6.4,,,,top2-eco9.rst
trim9,2026-12-28,commit 838c94e (hold register and park skid at two lanes only),1,floorplan (utilization 63.69%) and sign-off --only bench (9.99 cycles a line),,,,,,,,47989,top2-eco9.rst
line-rate6,2026-12-28,commit 8b0353e (RTL of 564cacc; workloads a and b of the line-rate testbench and the locked workload run over seeds 1 to 80),2,rtl (worst 5.120; locked worst 5.05),,,,,,,,,line-rate-six.rst
lane11,2026-12-28,RTL of commit 564cacc (lane RTL unchanged since beab582),2,eco of the lane,22218,3453,32.3,0,9.9,0,0,5984,lookup-hold-layout.rst
lane-signoff11,2026-12-28,RTL of commit 564cacc: lane11,2,signoff of the lane (whole; PASS),24413,3453,38.0,0,9.4,,0,5984,lookup-hold-layout.rst
one-route11,2026-12-28,RTL of commit 564cacc (lookup hold; flush wait),1,eco,,,10.1,0,5.4,0,0,47989,lookup-hold-layout.rst
one-signoff11,2026-12-28,RTL of commit 564cacc: one-route11,1,signoff (whole; FAIL on faults),,,12.8,0,4.5,,0,47989,lookup-hold-layout.rst
top2-route11,2026-12-28,RTL of commit 564cacc (lookup hold; flush wait),2,eco,,,-41.9,,10.0,0,0,53807,lookup-hold-layout.rst
top2-signoff11,2026-12-28,RTL of commit 564cacc: top2-route11 with lane11,2,signoff (whole; FAIL on clocks and faults; slack open),,,-43.0,-2420,,,0,53807,lookup-hold-layout.rst
top2-trials11,2026-12-28,RTL of commit 564cacc,2,route and ECO trials on top2-route11 (none gained; not committed),,,-41.6,,,,,53807,lookup-hold-layout.rst
rtl12,2026-12-29,commit a78aed9,1 and 2,rtl (make directed; fill_wake at both sizes and cold_stream at one lane fail as listed),,,,,,,,,lookup-hold-layout.rst
line-rate7,2026-12-29,commit a78aed9,2,rtl (three workloads over seeds 1 to 80; worst 5.105; locked worst 5.10 at seed 66),,,,,,,,,lookup-hold-layout.rst
top2-route12,2026-12-29,RTL of commit a78aed9 with the top ECO of 8f4c447,2,eco,,13467,-27.5,-693,9.7,0,0,53807,lookup-hold-layout.rst
one-route12,2026-12-29,RTL of commit a78aed9,1,eco,,16311,13.7,0,6.3,0,0,47989,lookup-hold-layout.rst
checks2-12,2026-12-29,commit a78aed9: top2-route12 with lane11,2,own checks over both levels (flat timing; clock tree; utilization; floorplan-top2 fail),,,-34.6,-707,5.7,,,,lookup-hold-layout.rst
top2-signoff12,2026-12-29,commit a78aed9: top2-route12 with lane11,2,signoff (whole; FAIL: levels and goals; faults not judged as the disk filled),78917,13467,-16.1,-403,6.7,,0,53807,lookup-hold-layout.rst
one-signoff12,2026-12-29,commit a78aed9: one-route12,1,signoff (whole; FAIL: faults not judged as the disk filled; goals 10.01),98299,16311,20.0,0,3.6,,0,47989,lookup-hold-layout.rst
line-rate-one1,2026-12-29,commits a78aed9 and 31d36e7,1,rtl (locked workload over seeds 1 to 80; mean 10.001 worst 10.06; 31d36e7 mean 9.994),,,,,,,,,lookup-hold-layout.rst
lane-signoff13,2026-12-29,commit a97f20c: lane11,2,signoff of the lane (whole; PASS),24413,3453,38.0,0,9.4,,0,5984,lookup-hold-layout.rst
top2-signoff13,2026-12-29,commit a97f20c with the pending list of 95c414b: top2-route12 with lane11,2,signoff (whole; FAIL on levels; slack goals faults open),78917,13467,-16.1,-403,6.7,,0,53807,lookup-hold-layout.rst
top2-levels13,2026-12-29,commit a97f20c: top2-route12 after lane-signoff13,2,signoff --only levels (PASS),,,,,,,,,lookup-hold-layout.rst
one-signoff13,2026-12-29,commit a97f20c with the pending list of 95c414b: one-route12,1,signoff (whole; OPEN on goals and faults; own clock tree fails),98299,16311,20.0,0,3.6,,0,47989,lookup-hold-layout.rst
mut13,2026-12-29,commit a97f20c with one mutant planted in a scratch copy,1 and 2,rtl (directed testbenches on three surviving mutants),,,,,,,,,lookup-hold-layout.rst
landing13,2026-12-29,commit 95c414b,1 and 2,landing checks (.ci/run on a clean clone; pass in 43 min 27 s; both levels' final DEFs equal those of lane11 and top2-route12),,,,,,,,,lookup-hold-layout.rst
top2-signoff14,2026-12-29,commit c3d7c9e (RTL a78aed9): top2-route12 with lane11 after lane-signoff13,2,signoff (whole; OPEN on slack goals faults),78917,13467,-16.1,-403,6.7,,0,53807,lookup-hold-layout.rst
hold-counts15,2026-12-30,commits a78aed9 and 797a601 and two trial rules (scratch copies with a print at each hold),2,rtl (holds in workload a of ime_line_rate_tb over seeds 1 to 16: 188 97 60 0),,,,,,,,,hold-fills-layout.rst
hold-wait15,2026-12-30,commits a78aed9 and 797a601,1 and 2,rtl (ime_hold_wait_tb fails on a78aed9 with 8 and 5 holds and passes on 797a601 at seeds 1 to 30; ime_set_conflict_tb with its cold runs back passes on both),,,,,,,,,hold-fills-layout.rst
sim-order15,2026-12-30,scratch copies of 797a601 with the hold off,2,rtl (seed 1 of workload a reads 5.012 5.007 and 5.025 with logic that has no effect),,,,,,,,,hold-fills-layout.rst
bisect15,2026-12-30,commits 31d36e7 to 069180d,1,rtl (one-lane workload run at seed 1: 9.99 9.97 9.97 10.01 10.02 10.02 10.02),,,,,,,,,hold-fills-layout.rst
port-patience15,2026-12-30,commit 069180d with fault tl9_probe_port_no_patience planted in a scratch copy,1 and 2,rtl (ime_port_patience_tb passes clean and fails with the fault at seeds 1 to 40),,,,,,,,,hold-fills-layout.rst
top2-trial15a,2026-12-30,working tree of the first mend with the drain queue head in a register,2,eco,,,-38.0,-436,9.5,,,53807,hold-fills-layout.rst
top2-trial15b,2026-12-30,commit 718ced6,2,route (ECO not run),,,-52.5,-913,,,,53807,hold-fills-layout.rst
top2-trial15c,2026-12-30,commit 069180d,2,eco,,,-16.6,-46,10.1,,,53807,hold-fills-layout.rst
top2-trial15d,2026-12-30,commit 3ef23d8,2,eco,,,-49.5,-121,10.2,,,53807,hold-fills-layout.rst
lane15,2026-12-30,commit 3ef23d8 (lane RTL unchanged since beab582; rebuilt from an empty build folder),2,eco of the lane,22218,3453,32.3,0,9.9,0,0,5984,hold-fills-layout.rst
lane-signoff15,2026-12-30,commit 3ef23d8: lane15,2,signoff of the lane (whole; PASS),24413,3453,38.0,0,9.4,,0,5984,hold-fills-layout.rst
top2-route15,2026-12-30,RTL of commit 3ef23d8 with the shift constraints of 00bd3ef,2,eco,,,1.6,0,10.2,0,0,53807,hold-fills-layout.rst
checks2-15,2026-12-30,commit 00bd3ef: top2-route15 with lane15,2,own checks over both levels (clock tree and views-top2 fail; flat timing and utilization pass),,,1.6,0,4.6,,,,hold-fills-layout.rst
line-rate15,2026-12-30,commit 3ef23d8,1 and 2,rtl (80 seeds: locked two lanes 5.012 worst 5.07; a 5.011 worst 5.090; b 5.040 worst 5.100; locked one lane 9.996 worst 10.05),,,,,,,,,hold-fills-layout.rst
directed15,2026-12-30,commit 3ef23d8,1 and 2,rtl (make directed: 33 of 36 pass; fill_wake at both sizes and cold_stream at one lane fail as listed),,,,,,,,,hold-fills-layout.rst
top2-signoff15,2026-12-30,commit 297f399 (RTL 3ef23d8; shift constraints 00bd3ef): top2-route15 with lane15 after lane-signoff15,2,signoff (whole; FAIL on clocks; goals and faults on two out-of-date entries; slack open),77534,13439,-0.7,-0.7,6.5,,0,53807,hold-fills-layout.rst
lane16,2027-01-01,commit 5ab71a3 (lane RTL unchanged since beab582; rebuilt from an empty build folder at four threads),2,eco of the lane,22218,3453,32.3,0,9.9,0,0,5984,top2-clock-routed.rst
one-route16,2027-01-01,commit 5ab71a3 (RTL 3ef23d8; one-lane placement of 297f399),1,eco,98270,16347,28.1,0,6.5,0,0,46062,top2-clock-routed.rst
one-signoff16,2027-01-01,commit 5ab71a3: one-route16,1,signoff (whole with make signoff; OPEN on the listed goal bench_line_cycles 10.02; own checks all pass),98270,16347,38.4,0,5.0,,0,46062,top2-clock-routed.rst
line-rate16,2027-01-01,commit 7c25cb4 (RTL 3ef23d8),2,rtl (locked 1 to 80: 5.012 worst 5.07; b 1 to 400: 5.038 worst 5.101; c 1 to 2000: 5.042 worst 5.159; c with random keys 1 to 2000: 5.043 worst 5.128),,,,,,,,,line-rate-seven.rst
clock16a,2027-01-01,RTL 3ef23d8; top2-route15's flow with clock nets held to 1.25 times their span,2,route (same as top2-route15),,,-21.0,-60,,,,53807,top2-clock-routed.rst
clock16b,2027-01-01,RTL 3ef23d8; no BUFx4 in the top's tree,2,route (registers 337.4 to 391.4 ps at SS),,,14.7,0,,,,53807,top2-clock-routed.rst
clock16c,2027-01-01,RTL 3ef23d8; clock16b without the trunk's double-width rule,2,route (336.6 to 392.1 ps),,,5.5,0,,,,53807,top2-clock-routed.rst
clock16d,2027-01-01,RTL 3ef23d8; BUFx12f as the smallest tree cell,2,route (315.1 to 393.2 ps),,,0.2,0,,,,53807,top2-clock-routed.rst
clock16e,2027-01-01,RTL 3ef23d8; clock16b with a tree skew bound of 35 ps,2,clock tree (same as clock16b),,,,,,,,53807,top2-clock-routed.rst
clock16f,2027-01-01,RTL 3ef23d8; clock16b with clock nets routed first in routing,2,route (341.2 to 399.4 ps),,,0.9,0,,,,53807,top2-clock-routed.rst
clock16g,2027-01-01,RTL 3ef23d8; clock16b with the ECO's routes taking clock nets first and lane sizes at slew,2,eco func pass (337.3 to 398.1 ps),,,,,,,,53807,top2-clock-routed.rst
clock16h,2027-01-01,RTL 3ef23d8; clock16g with late leaves and parents upsized,2,eco (340.0 to 395.3 ps),,,13.3,0,10.1,,,53807,top2-clock-routed.rst
clock16i,2027-01-01,RTL 3ef23d8; clock16h up to four levels above the leaves,2,eco func pass (336.4 to 387.5 ps),,,13.8,0,10.1,,,53807,top2-clock-routed.rst
clock16j,2027-01-01,RTL 3ef23d8; clock16i with aim 365 ps and two sweeps,2,eco func pass (335.2 to 389.9 ps),,,11.8,0,10.1,,,53807,top2-clock-routed.rst
clock16k,2027-01-01,commit 3ab252f (RTL 3ef23d8; late launch registers only within 30 um of their new driver),2,route (341.5 to 511.4 ps; taken back),,,-75.2,-20006,,,,53807,top2-clock-routed.rst
checks2-16a,2027-01-01,commit 443c6e8: the first build of top2-route16 with lane16,2,own checks over both levels (stopped after flat timing +12.2 ps and hold +8.9 ps; clock tree fails at 389.4 ps latest and 62.5 ps skew at SS and 92.1 ps of clock-pin slew at TT; utilization 63.98% and the rest that ran pass),,,12.2,0,8.9,,,,top2-clock-routed.rst
top2-signoff16a,2027-01-01,commit f38090c: the first build of top2-route16 with lane16,2,signoff (stopped: design fails on 13 bench runs against 12),,,,,,,,,top2-clock-routed.rst
lane-signoff16,2027-01-01,commit 443c6e8: lane16,2,signoff of the lane (whole; PASS),24413,3453,38.0,0,9.4,,0,5984,top2-clock-routed.rst
top2-route16,2027-01-01,commit e3aa34d (RTL 3ef23d8; flow of 443c6e8),2,eco,77534,13439,12.2,0,10.1,0,0,53807,top2-clock-routed.rst
checks2-16,2027-01-01,commit e3aa34d: top2-route16 with lane16,2,own checks over both levels (clock tree fails: 389.4 ps latest and 62.5 ps skew at SS and 97.8 ps of clock-pin slew; flat timing; views and the rest pass),,,12.2,0,8.9,,,,top2-clock-routed.rst
top2-signoff16,2027-01-01,commit e3aa34d: top2-route16 with lane16 after lane-signoff16,2,signoff (whole; FAIL on four pending rows removed after it began and on the clock-pin slew; goals open),77534,13439,17.9,0,8.3,,0,53807,top2-clock-routed.rst
top2-signoff16b,2027-01-01,commit b7de621: top2-route16 with lane16 after lane-signoff16,2,signoff (whole; OPEN on the listed clock-pin slew and line-rate goal),77534,13439,17.9,0,8.3,,0,53807,top2-clock-routed.rst

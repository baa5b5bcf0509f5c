The top's clock after routing, on the RTL of the port mends
===========================================================

Layout top2-route15 (RTL of commit 3ef23d8) met setup but missed every clock item of the top: its
registers came out of routing at 354.9 to 448.5 ps at SS, where the clock-tree stage had estimated
314.5 to 361.6 ps, and over both levels the latest sink was 435.6 ps with 110.6 ps of skew (run
checks2-15). This session rebuilt every level from an empty build folder at four threads (lane16,
one-route16 and a copy of top2-route15) and then worked on the top's tree. The RTL is unchanged.

Cause
-----

We timed every register and every tree cell twice on the same layout, on the tree stage's estimate
and on the extracted routed wires. The offset was 37.4 ps on average and 99.3 ps at most, and it
came in two parts. Trunk nets in the write buffer's corner took long detours on M6 and M7, where
the SRAMs leave only M6 for horizontal wires: ``clknet_3_0_0_core_clk`` ran 152 um for a span of
85 um, down to the die's edge and back, and ``clknet_leaf_25_core_clk`` 85 um for a span of 31 um.
The 2,783 registers behind them came out 70 ps later than estimated. Everywhere else the cell
delays grew by 7 to 11 ps a stage, most at the BUFx4 leaves (40 to 50 ps a stage once routed).

Trials
------

Each trial took the clock-tree stage, routing and, where named, the ECO from the same placement.
Figures are the top's registers at SS.

==============  ===================================================  ===============  ===============
run             change                                               after routing    after the ECO
==============  ===================================================  ===============  ===============
top2-route15    before                                               354.9 to 448.5   latest 435.6
clock16a        clock nets held to 1.25 times their span             same to 0.1 ps
clock16b        no BUFx4 in the top's tree                           337.4 to 391.4   337.5 to 410.7
clock16c        b, and no double-width rule on the trunk             336.6 to 392.1
clock16d        b, with BUFx12f as the smallest tree cell            315.1 to 393.2
clock16e        b, tree skew bound 35 ps                             same as b
clock16f        b, and clock nets routed first in routing            341.2 to 399.4
clock16g        b, ECO routes clock nets first, lane sizes at slew                    337.3 to 398.1
clock16h        g, and late leaves and their parents upsized                          340.0 to 395.3
clock16i        h, up to four levels above the leaves                                 336.4 to 387.5
clock16j        i, aim 365 ps and two sweeps (the flow now)                           335.2 to 389.9
clock16k        j, late launch registers moved only within 30 um     341.5 to 511.4
==============  ===================================================  ===============  ===============

Without BUFx4 the tree estimate drops by 18 ps and its routed spread from 93.5 to 54.0 ps, and
setup at global route goes from -21.0 to +14.7 ps (run clock16b). A length bound on the clock nets
changed nothing, since the global route that sets the detours does not keep to it. BUFx12f as the
smallest cell lowered the mean but widened the spread. Run clock16f later turned out to differ from
b mostly in where the lane chains' trial placements left the cells, so routing clock nets first in
the routing stage was not judged on its own.

The old ECO then made b worse: its incremental route moved the trunk net ``clknet_0__016225_`` aside,
from 186 to 281 um, and 39 registers of the write buffer's line 22 missed hold by up to 18.6 ps at
FF. The ECO's routes now take the clock nets first. Each lane's last chain buffer now also takes
weak sizes (BUFx3 to BUFx24), with the lane's own tree timed at the slew that its clock pin then
sees, which brought the lanes within 3 and 12 ps of the mean of both levels, where BUFx8 had left
them 13 and 19 ps early. A new step upsizes tree buffers above registers later than 365 ps, a leaf
first and then up to four levels higher; in run clock16i ``clkbuf_4_1__f_core_clk`` (BUFx8 to
BUFx12f) brought 251 registers from 389.7 to 379.8 ps by the ECO's own timing. The routes that the
upsized cells need give back part of the gain, so the top's latest register stays near 390 ps.

Layout top2-route16 is clock16j built in the flow, with the same figures: setup +12.2 ps at func SS
and +505.0 ps in shift, hold +10.1 ps at FF by the ECO's timing, and the top's registers at 335.2 to
389.9 ps at SS. Over both levels its own check (run checks2-16a, on the same layout) found one clock
pin with 92.1 ps of slew at TT: the tree stage had moved the late launch register ``u_request.wd_rd``
up a level onto a branch whose buffer stands 84 um away. Run clock16k bounded that move to 30 um of
the new driver. Its tree estimate was as good (296.7 to 340.5 ps), but routing took one branch the
long way, and the top's registers came out at up to 511.4 ps with setup at -75.2 ps, so the bound
was taken back and the slew stays a listed miss. Routing here is chaotic: small moves of the tree's
cells change the trunk's detours by tens of picoseconds, which the tree stage cannot see.

Sign-off
--------

``signoff run signoff/ime_aes_lane.toml -j 3 --record`` (run lane-signoff16)::

  SIGNOFF PASS ime_aes_lane: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

``make signoff THREADS=3 SIGNOFF_JOBS=3 SIGNOFF_FLAGS=--record`` on one-route16 (run one-signoff16)::

  OPEN  goals        2 of 3 items passed
          fail bench_line_cycles: 10.02 (at most 10) [open: ...]
  PASS  faults       30 of 30 items passed, 2117 s
  SIGNOFF OPEN iowaite_ime (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, record
  CHECK clock-tree PASS 315.5/36.3 380/60

``signoff run signoff/iowaite_ime_2lane.toml -j 4 --record`` on top2-route16 (run top2-signoff16),
excerpt::

  FAIL  slack        42 of 43 items passed, 1036 s
          fail pending/setup/func/SS: nothing fails under the pending row iowaite_ime_2lane:slack:setup/func/SS: remove the row
  FAIL  clocks       14 of 19 items passed, 2634 s
          fail pending/port_skew/func/SS/core_clk: nothing fails under the pending row ...: remove the row
          fail slew/func/TT: 91.806 ps (at most 60), u_request.wd_rd$_SDFFE_PP0P_/CLK; 7 of 13503 pins over
  PASS  faults       34 of 34 items passed, 1724 s
  SIGNOFF FAIL iowaite_ime_2lane (not signed off): 27 passed; failed: slack, clocks; open: goals; ...

The run reads the pending list when it begins, and four rows of the old layout's misses (setup at
func SS and the port registers' skew at SS, TT and FF) were removed only after it had begun; each
of those items passes. Setup +17.9 ps at func SS and +511.3 ps in shift, hold +8.3 ps at FF, port
registers within 26.7 ps of the mean, IR 1.98%, 188.8 mW (an estimate), DRC clean with 100,625
markers of rules that stock blocks break, LVS, gate simulation and levels pass, 99.2% lines and
97.5% branches, mutants 28 of 30 and 18 of 20 (survivors 2, 32, 90 and 98, as before). The goal
of the worst line-rate run reads 5.07 (listed). The whole run was made again with the corrected
list (run top2-signoff16b, `-j 3`).

The own checks over both levels (run checks2-16): flat timing +12.2 ps setup and +8.9 ps hold,
utilization 63.98%, clock gating 95.60%, SLVT 19.09%, power at idle 9.0% and at 30% load 35.3% of
full load, scan shift, reset X, the views (every arc within 3 ps), the lanes' boundary (1.3 ps) and
both floorplan checks pass. The clock over both levels misses: 389.4 ps latest and 62.5 ps skew at
SS, and 97.8 ps of clock-pin slew at ``u_request.wd_rd``.

``signoff run signoff/iowaite_ime_2lane.toml -j 3 --record --out build/signoff/top2-signoff16b``
on the same layout, excerpt::

  PASS  slack        42 of 42 items passed, 1861 s
  OPEN  clocks       14 of 16 items passed, 4740 s
          fail slew/func/TT: 91.806 ps (at most 60), u_request.wd_rd$_SDFFE_PP0P_/CLK; 7 of 13503 pins over [open: ...]
  OPEN  goals        3 of 4 items passed
          fail bench_max_line_cycles: 5.07 (at most 5) [open: ...]
  PASS  faults       34 of 34 items passed, 1931 s
  SIGNOFF OPEN iowaite_ime_2lane (not signed off): 28 passed; open: clocks, goals; not applicable: frozen, antenna, rebuilt, record

Its figures are those of run top2-signoff16. What stays open: the clock-pin slew of 7 pins at TT,
the clock over both levels (389.4 ps latest against 380, 62.5 ps skew against 60) and the line
rate (5.07 against 5.0).

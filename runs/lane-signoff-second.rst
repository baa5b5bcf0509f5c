Second whole sign-off of the AES lane
=====================================

Run lane-signoff2 was ``make lane-signoff THREADS=4 SIGNOFF_JOBS=3`` on main at commit cb788ae,
which rebuilt the lane's layout as run lane5 (signals on M2 to M5, M6 left to the supply straps)
and ran ``signoff run signoff/ime_aes_lane.toml -j 3``, 28 minutes. It is the first whole run on
the layout that the top places. Every check of the layout, timing and logic passed again, DRC
and LVS included, now with the M6 straps alone on M6::

    PASS  lvs          7 of 7 items passed, 121 s
    PASS  routing      6 of 6 items passed, 308 s
    PASS  slack        30 of 30 items passed, 681 s
    PASS  clocks       10 of 10 items passed, 1249 s
    PASS  drc          3 of 3 items passed, 1699 s
    SIGNOFF OPEN ime_aes_lane (not signed off): 20 passed; open: bench, coverage, mutants, gatesim, power, ir, record

The open items are those of run lane-signoff1, all listed in ``signoff/pending``. The top's bench
at two lanes still fails its cold stream on the RTL of cb788ae (6.51 cycles a line against 5.75),
and both lane netlists fail it at the same cycle from every start. Coverage, mutants, power and
IR drop wait for a passing workload run.

=============================  ===============  ===============
figure (sign-off)              lane-signoff1    lane-signoff2
=============================  ===============  ===============
signal layers                  M2 to M6         M2 to M5
setup slack, func SS           +32.9 ps         +38.0 ps
hold slack, FF                 +7.7 ps          +9.4 ps
insertion (mean), SS           149.8 ps         184.9 ps
skew at the registers          17.4 ps          25.2 ps
clock-pin slew at TT           22.6 ps          26.2 ps
router violations, DRC         0, 0             0, 0
placed cells                   24,331           24,413
utilization                    67.1%            66.6%
=============================  ===============  ===============

Sign-off's insertion counts the boundary driver at the clock port (BUFx4_ASAP7_75t_R), which the
lane's timing views leave out. The top feeds the lane's clock pin from its own tree, so the
figure that sets the top's early arrival is the view's.

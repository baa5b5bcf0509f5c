Checks over both levels: flat timing, clock tree and utilization
================================================================

The two-lane block is built in two levels, so the checks that release 1.0 ran on one flat layout now
read both. ``make check2-flat-timing`` and ``make check2-clock-tree`` link the top's netlist with the
lane's netlist for both copies (``u_keystream.u_lane[0]`` and ``u_keystream.u_lane[1]``), read the
top's parasitics and each lane copy's parasitics into its own instance, and time the block in one
session for each mode and corner. ``make check2-utilization`` counts the cells of both levels over the
top's core. With no lane copies named (``LANE_INSTANCES=``) the two timing checks read one flat
level, which is how they were first measured against release 1.0.

Release 1.0 layout, one level
-----------------------------

Run checks2a took the closure layout of commit 0449ef1 (the routed database of run signoff3, its
``final.v`` and the flow's ``final.spef``). Both checks agree with what the release's own checks and
the landing run ci6 read on the same files:

==========================  ==============================  ==============================
Figure                      Levels check (checks2a)         Release 1.0 source
==========================  ==============================  ==============================
setup, func SS              +15.7 ps                        +15.7 ps (ci6)
hold, FF                    +6.9 ps                         +6.9 ps (ci6)
latest sink, SS             321.9 ps                        321.9 ps (check-clock-tree)
skew, SS / TT / FF          45.6 / 33.9 / 28.7 ps           45.6 / 33.9 / 28.7 ps
clock-pin slew, TT          40.4 ps                         40.4 ps
port registers, func SS     19.8 ps over 1,644 registers    28.0 ps over 4,215
==========================  ==============================  ==============================

The one difference is in the port registers. The release's check took the registers on port paths
from whichever mode was read last, so its functional rows counted the scan ports of the shift mode
too. The levels check finds them in each mode's own session.

Sign-off extracts its own parasitics, and the flow's ``final.spef`` is a little slower than that
extraction: the same session with sign-off's ``parasitics/SS.spef`` gives +24.2 ps at func SS, where
sign-off reported +24.4 ps. The checks read the flows' files, so they err on the slow side.

With these checks in, release 1.0's own checks were run again on the closure layout
(``CHECK_DB``, ``CHECK_SPEF`` and ``FLOW_OUT`` pointed there) and gave the release's verdicts and
figures to the last digit: utilization 63.50/1.6026, clock tree 321.9/45.6, clock gating 96.43,
SLVT 15.18, scan shift with the same chain table, reset-x, and power 0.100/0.354 with the same table.
``make check-views`` was not run, because it first builds the views into the layout's own folder,
which was not this work's to write.

Both levels, first look
-----------------------

Run checks2b read the routed lane (``final.v`` and ``final.spef`` of the lane flow, 16:00) with the
top as placed (16:00), whose netlist and parasitics ``make check2-estimate`` wrote from the placement.
The top had no clock tree yet, so its slack says nothing (setup -7,828 ps, hold -7,224 ps, all in the
top's own paths), and the run only shows that the link holds. Every driven net of both levels and both
copies carried parasitics, and the boundary lists held 295 input and 147 output ends for each lane
copy in shift mode. The lane's ``final.spef`` repeats some nets (``several entries for net20670 are
summed``), which the reader sums.

Utilization on the floorplans of both levels (run checks2b, the lane's of 15:51 and the top's of
16:07) passes: 11,040.4 um2 of top cells, two
lanes of 3,489.2 um2 from the lane's floorplan, 14,223.7 um2 of SRAMs, over a core of 51,131 um2,
gives 63.06%, and the die of 182.304 x 291.600 um is 1.5995 times taller than wide. The top's own
floorplan report reads 64.03%, because it takes the lane's cells from its routed netlist (3,738 um2,
with the tree and the repair buffers) where the check takes the lane's synthesized cells, as release
1.0 did.

Bad inputs
----------

Each check failed on its bad input:

- ``tests/cases/heavy_nets_spef.py ports`` on the release layout's parasitics (1,353 port nets at
  40 times their capacitance): ``CHECK flat-timing FAIL -3661.2/-4.3 0/0``.
- ``tests/cases/flat_timing_no_ocv.sdc`` (net derates off, 15 ps setup uncertainty):
  ``over: derate early net_delay on * is 1.0000, 0.95 wanted`` and
  ``over: setup uncertainty of core_clk below 21 ps`` in every session.
- ``tests/cases/heavy_nets_spef.py clock`` (1,477 clock nets at six times their capacitance):
  ``CHECK levels-clock-tree FAIL 804.5/238.7/218.8 380/60/-``.
- ``tests/cases/clock_tree_slew_limit.sdc`` (a 40 ps slew limit on every clock path) on the
  release layout: ``over: 89 tree pins over the clock-path slew limit`` at func SS, 48 at TT and 40
  at FF, ``CHECK levels-clock-tree-func-SS FAIL 321.9/45.6/67.9 380/60/40``.
- ``tests/cases/utilization_levels_sideways.py`` with the lane's floorplan:
  ``CHECK levels-utilization FAIL 13.65/0.6252 63+-1/1.60+-0.01``.

Not yet checked
---------------

No constraints of either level set a slew limit on clock paths, so the clock-tree check measures the
slew at every pin of the tree (15,971 pins on the release layout, worst 67.9 ps at SS in a clock
gate) and holds only the clock pins to sign-off's 60 ps at TT. Flat timing and the clock tree of the
grade wait for the top's routed database.

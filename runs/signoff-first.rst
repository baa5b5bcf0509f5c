First whole sign-off runs
=========================

The first whole sign-off of the routed block was made in three steps on one day. A run on the
layout of the first session (the RTL before the freeze, no ECO stage) found six misses. Each was
fixed at its cause, and run signoff1, made by ``make signoff SIGNOFF_FLAGS=--record`` from the RTL
frozen at commit 6afa6fe with the flow of commit 6e37ed1, passed every check except two. Its slack
check failed only because the pending row for setup slack had nothing left under it, and the
goal of 5.0 cycles a line stays open at one lane. The landing checks on a clean clone (run ci4)
rebuilt the same layout with the same slack in 22 minutes.

Causes and fixes
----------------

- The written netlist declared each SRAM clock buffer with the name of its own net, so no netlist
  check could read it. The clock-tree stage now names the buffer apart from the net.
- Crossings listed 2,466 paths without a scheme. Synthesis had built the test bypass of each reset
  synchronizer as an OA222 with a consensus term, which kept the raw reset in the cone of every
  register even with test_mode held at 0. The bypass is now two kit cells, so the reset ports
  reach only the synchronizers. The core also sampled reg_addr, reg_write and reg_wdata straight
  from the ports, which the check cannot tie to the request synchronizer. The reg_clk side now
  holds them from the request's first edge, and the core takes those registers. Six entries in
  the configuration then cover all 90 crossings.
- Structure found fe_wdata_last unread. The block counts the beats itself, so the port is listed
  with that reason and the interface specification says so.
- Setup missed by 1.9 ps at SS on a west input path, before the ECO stage existed. The ECO stage now
  repairs the extracted layout in both modes with a 10 ps setup and 5 ps hold margin.
- IR drop was 4.0% on both rails at the counter-cache tag macros. These macros are 6 um wide, and
  only one M5 strap of each net crossed them. M5 straps now stand 2.7 um apart and the M7 supply
  straps 10.8 um, which gives 15 pin shapes a net instead of 8.
- Two hold exceptions had no written reason right above them.

The project's clock-tree check, which also counts the SRAMs as sinks, found the counter data
macros clocked 40 ps before the registers and their clock pins at 80 ps of slew. The clock-tree
stage had moved them a level up the tree on an estimate that routing did not bear out, and their
buffers sat about 90 um from the pins. A macro now moves up only when that brings it nearer the
registers' mean, and a buffer far from every leaf stands halfway to its pin.

The checkout of the signoff1 run predated the final clock-tree and power scripts, so its own
checks ran the older clock-tree script, which failed at 66.5 ps of skew by its own way of counting.
The committed clock-tree, power and scan checks then ran with make on the same layout: clock tree
331 ps and 52.8 ps at SS with 43.7 ps of clock-pin slew at TT, power at idle 9.9% and at 30% load
35.3% of full load, and all 32 chains shift.

================================  ======================  =====================
item                              before                  signoff1
================================  ======================  =====================
crossings                         2,466 unlisted          pass, 90 under 6
structure                         1 unread input          pass
setup at SS (func)                -1.9 ps                 +34.9 ps
hold at FF                        +8.5 ps                 +4.9 ps
IR drop                           4.01% VDD, 3.98% VSS    1.98%
exceptions                        2 of 23 without reason  pass
power at full load                139.4 mW                140.7 mW
================================  ======================  =====================

Lines from the report of signoff1::

    PASS  crossings    8 of 8 items passed, 244 s
    PASS  equiv        6 of 6 items passed, 425 s
    PASS  lvs          7 of 7 items passed, 615 s
    FAIL  slack        42 of 43 items passed, 1459 s
            fail pending/*: nothing fails under the pending row iowaite_ime:slack: remove the row
    PASS  coverage     3 of 3 items passed, 1811 s
    PASS  gatesim      20 of 20 items passed, 2692 s
    PASS  ir           2 of 2 items passed, 2977 s
    PASS  drc          3 of 3 items passed, 3703 s
    PASS  clocks       16 of 16 items passed, 4130 s
    OPEN  goals        1 of 2 items passed, 0 s
    figures: ... setup_slack_ns=0.034864 hold_slack_ns=0.004901 power_mw=140.74 ...
    SIGNOFF FAIL iowaite_ime (not signed off): 26 passed; failed: slack; open: goals

Not judged or not run: antennas (the kit has no rules), the timing of paths through the SRAMs,
which rests on their typical views alone, and the DRC deck on the 403 windows of the die that
the run did not draw. The shift mode was not searched for crossings, since it only shifts the
chains. After the stale pending row was removed, sign-off's slack check alone on the same layout
(run slack2, ``--only slack,goals``) passed 42 of 42 items. No whole run has been made since.

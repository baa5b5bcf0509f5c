Release runs of release 2.0
===========================

The release runs were made from clean clones of commit beab582, each in a folder of its own beside
the project's, with an empty HOME and an empty build folder, at four layout threads:

=================  =====================================================================  ==========
Run                Command                                                                Level
=================  =====================================================================  ==========
release2-lane      ``make signoff-2lane THREADS=4 SIGNOFF_JOBS=7 SIGNOFF_FLAGS=--record``  lane
release2-top       (the same make, the top's whole sign-off)                              top
release2-checks    (the same make, the own checks over both levels)                       both
release2-bars      ``signoff run signoff/ime_aes_lane.toml --release`` on that build      lane
release1-again     ``make signoff THREADS=4 SIGNOFF_JOBS=5 SIGNOFF_FLAGS=--record``       one lane
=================  =====================================================================  ==========

Both makes were first started with ``SIGNOFF_FLAGS="--release --record"``. The layout flows ran
to the end (lane, top, views and equivalence), and sign-off then refused the flags with
``SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own``.
The same makes were started again in the same clones with ``--record`` alone. Every stage of the
flows was then up to date by its content stamps, so nothing was rebuilt, and the figures below come
from those second makes. The record was written by them (``runs/signoff.csv``), and the lane's
release bars were then judged on the same build against it, as release 1.0's were.

The clones took the flows in 58 minutes (the lane and the top at four threads, side by side with
the one-lane block's flow). The lane's whole sign-off then took 20 minutes, the top's 2 hours 2
minutes at seven jobs and the own checks over both levels 27 minutes. The one-lane block's
sign-off took 2 hours 15 minutes at five jobs beside the grade's.

The top's layout is that of run top2-route6, made earlier on the same flow and RTL at four threads:
its stage reports after routing and the ECO read the same figures.

Verdicts
--------

=================  ================  ====================================================================
Run                Verdict           Failed or open
=================  ================  ====================================================================
release2-lane      SIGNOFF PASS      none (26 checks, record written)
release2-bars      SIGNOFF PASS      none (27 checks, the record among them)
release2-top       SIGNOFF FAIL      clocks: slew 100.0 ps at TT on 14 pins; faults open: two listed
release2-checks    fail              levels-clock-tree at SS and TT; views-top2 (2 items); the rest pass
release1-again     SIGNOFF FAIL      routing: the rule check was ended by the kernel for memory
release1-routing   SIGNOFF PARTIAL   ``--only routing`` alone on the same build: 6 of 6 items pass
=================  ================  ====================================================================

From the top's report::

  FAIL  clocks       14 of 16 items passed, 4930 s
        fail slew/func/TT: 100.03 ps (at most 60), u_mac_cache.victim_way[2]$_DFF_P_/CLK; 14 of 12854 pins over
  OPEN  faults       32 of 34 items passed, 2149 s
  SIGNOFF FAIL iowaite_ime_2lane (not signed off): 28 passed; failed: clocks; open: faults; not applicable: frozen, antenna, rebuilt, record

  slack pass setup/func/SS | 0.010856 ns (at least 0), u_mac_unit.g_input_gate[0].hpow_part[61]$_DFF_P_/QN to u_mac_unit.sum_q[31]$_DFF_P_/D
  goals pass bench_line_cycles | 4.95 (at most 5)

From the one-lane block's report and the kernel's log::

  error rules | openroad exited with -9: [INFO DRT-0177] GCELLGRID Y 0 DO 114 STEP 2428 ;; see .../routing/tile17-2.log
  Out of memory: Killed process 9917 (openroad.bin) total-vm:8758252kB, anon-rss:8364396kB

Own checks over both levels::

  CHECK flat-timing PASS 10.4/8.7 0/0
  CHECK levels-clock-tree FAIL 395.1/81.7/138.3 380/60/-
  CHECK levels-clock-tree-func-TT FAIL 300.0/60.2/100.6 380/60/-
  CHECK levels-utilization PASS 63.41/1.6038 63+-1/1.60+-0.01
  CHECK levels-clock-gating PASS 96.01 92
  CHECK levels-vt PASS 16.67 28
  CHECK levels-reset-x PASS 0 0
  CHECK levels-scan-shift PASS 0 0
  CHECK levels-power PASS 0.085/0.356 0.15/0.45
  CHECK views-top2 FAIL 2 -
    FAIL  timing/SS/west/input/hold: fe_wdata_strb[18]: block slack 34.2 ps, model 37.6 ps (slack +3.3 ps, at most 3.0)
    FAIL  timing/SS/east/input/hold: sched_rdata[241]: block slack 37.0 ps, model 40.7 ps (slack +3.7 ps, at most 3.0)
  CHECK boundary-timing PASS 1.2 -
  CHECK floorplan-lane PASS 0 0
  CHECK floorplan-top2 PASS 0 0

The one-lane block's own checks in run release1-again all pass::

  CHECK utilization PASS 63.60/1.5991 63+-1/1.60+-0.01
  CHECK clock-gating PASS 95.27 92
  CHECK vt PASS 14.73 28
  CHECK clock-tree PASS 322.4/44.9 380/60
  CHECK scan-shift PASS 0 0
  CHECK reset-x PASS 0 0
  CHECK power PASS 0.126/0.366 0.15/0.45
  CHECK views PASS 0 -

Causes and what stays open
--------------------------

The clock-pin slew comes from the tree stage's moves. A late launch register, and an SRAM's clock
buffer that comes later than the registers' mean, move one level up the tree, onto the net that
feeds their leaf. In this layout ten registers of the MAC cache and the clock buffers of its
``mac_data1`` and ``mac_tag1`` macros ended on ``clknet_6_0_0_core_clk``, which a BUFx4 drives,
with 17 loads over about 30 um x 77 um. No step sizes that buffer again, so its sinks see 100 ps of
slew at TT and 138 ps at SS, and ``mac_data1`` comes 82 ps after ``mac_data0``, which is the
skew of the own check over both levels. The move steps should size the driver of the net they
load, or skip a net whose driver can't take the load. That was not tried yet.

The one-lane block's routing check needs the machine to itself, or at least no top sign-off beside
it; its whole run was not repeated.

The two faults that stood open (``tl7_two_fill_slots``, ``lr3_release_behind_pad``) are named
with directed testbenches that catch them (run cold-stream1), after the release commit; sign-off's
faults check has not run on that configuration.

The readback of the top's views finds the model's input hold 3.3 and 3.7 ps above the top's own
timing on two pins at SS, where the check allows 3.0 ps. Both paths have over 34 ps of hold; the
cause was not traced.

After the release commit the two faults named with the cold-stream and release-behind-pad
testbenches were judged by sign-off: run faults7 was ``signoff run signoff/iowaite_ime_2lane.toml
--only faults -j 8`` on commit 10b39e8 with the build folder of the release runs (27 minutes)::

  PASS  faults       34 of 34 items passed, 1646 s

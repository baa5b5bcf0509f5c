The one-level block on the grade's RTL
======================================

The grade's RTL changes were made for both sizes, so release 1.0's flow was run again on them to see
that the one-level block still builds. Run onelevel4 was ``make eco check-route THREADS=6`` on main
at commit 865d5ac, in the project's own build folder beside other runs, 7.5 minutes from synthesis
to the ECO's timing.

=============================  ===================  ===================
figure                         signoff3 (0449ef1)   onelevel4 (865d5ac)
=============================  ===================  ===================
synthesized cells              94,020               96,068
flops                          15,778               16,082
placed cells                   112,064              112,538
setup at SS, func (flow)       +15.7 ps             +27.1 ps
hold at FF (flow)              +6.9 ps              +6.2 ps
router violations              0                    0
cells and SRAMs over the core  63.5%                64.2%
=============================  ===================  ===================

The route gate passes (``eco: violations 0, setup 27.1 ps, hold 6.2 ps``). The third fill slot of
each metadata cache and the deeper queues add 304 flops, and the frozen outline of release 1.0
(die 171.504 um x 274.860 um) now holds 14,801 um2 of scan-counted cells and 14,224 um2 of SRAMs,
64.2% of its core, just over the point that the utilization check allows. Release 1.0's whole
sign-off and its own checks were not run on this RTL; they must run before release 2.0, and the
utilization figure is the first item they will judge.

Whole sign-off on the grade's RTL
---------------------------------

Run onelevel5 was ``make signoff THREADS=4 SIGNOFF_JOBS=4`` on a clean checkout of commit e3c21e9 with an
empty build folder, in a folder of its own (2 h 43 min from synthesis to the last own check). Its
lock check found no lock beside that folder, so it was judged N/A there, and ``signoff lock`` passes
in the project's own folder. 27 checks passed, faults and record failed:

=============================  ===================  ===================
figure                         signoff3 (0449ef1)   onelevel5 (e3c21e9)
=============================  ===================  ===================
synthesized cells              94,020               96,051
placed cells                   112,064              112,521
setup at SS, func              +24.4 ps             +27.3 ps
hold at FF                     +6.1 ps              +3.9 ps
line rate, release             9.99, 6 cycles       9.99, 6 cycles
IR drop                        1.98%                1.97%
power at full load             141.1 mW             141.1 mW
coverage, lines and branches   99.2%, 98.0%         99.1%, 97.8%
mutants, all and control       28 of 30, 19 of 20   28 of 30, 19 of 20
utilization (own check)        63.5%, pass          64.17%, FAIL
=============================  ===================  ===================

- The record check failed on two figures that the grade's RTL moved: 96,051 synthesized cells
  against 94,020 recorded (2.2%), and 1.171e6 um of wire against 1.196e6 (2.1%). Their rows of
  ``runs/signoff.csv`` were renewed by a run of the design, size and routing checks with
  ``--record`` on the same build (run onelevel5-record).
- The fault check could not copy the project, since the disk was full at the time. A run of that
  check alone (onelevel5-faults, 54 min) caught 26 of 28. Fault ``m9_replay_waits_for_fill`` is no
  longer caught by the tamper run that the configuration names: with three fill slots a cache the
  tamper run's replays no longer wait on a fill, and the fault now stops the hazard run instead
  (STATUS.idle never set). The configuration now names the hazard run, and the tamper run's lost
  catch is a listed weakness. The fault ``utilization_wide`` cannot be judged, because the
  utilization check fails without it, and stands in ``signoff/pending``.
- The utilization check fails: 64.17% of the core against 63% with a point either way. The outline
  is release 1.0's, which the locked die-area goal (at most 47,150 um2) holds, and the grade adds
  304 flops at one lane. The one-lane block on the grade's RTL therefore cannot meet both the goal
  and the utilization band, and stands in ``signoff/pending``.

New outline
-----------

The locked die-area goal of the one-lane block now follows the grade's RTL: at most 48,050 um2,
the 63% rule applied to its 14,801 um2 of scan-counted cells and the 14,224 um2 of SRAMs. The
flow's core size became 168.912 um x 272.700 um (die 173.232 um x 277.020 um, 47,989 um2). Run
onelevel6 was ``make eco check-route THREADS=4`` on commit 227d4e6 in a build folder of its own
(13.5 minutes beside other runs), then the utilization and floorplan checks.

=============================  ===================  ===================
figure                         onelevel4 (865d5ac)  onelevel6 (227d4e6)
=============================  ===================  ===================
die                            171.504 x 274.860    173.232 x 277.020
cells and SRAMs over the core  64.17%, FAIL         63.01%, pass
setup at SS, func (flow)       +27.1 ps             +12.0 ps
hold at FF (flow)              +6.2 ps              +9.8 ps
router violations              0                    0
floorplan and scan check       pass                 pass (17 of 17)
=============================  ===================  ===================

The bad input of the utilization check (``tests/cases/utilization_wide.def``) fails it again, with
``CHECK utilization FAIL 0.06/0.6240``, now that the block itself passes. Release 1.0's whole
sign-off has not run in this outline yet.

On the closure's RTL
--------------------

Run onelevel7 was ``make eco check-route floorplan-gate THREADS=4`` and the utilization check on
commit 2d70b58, the closure's RTL at one lane in the new outline. Synthesis gives 97,707 cells and
16,214 registers (15,009 um2 counted as scan flops), which fill the core to 63.46%. The route gate
passes (``eco: violations 0, setup 12.1 ps, hold 5.2 ps``), and so do the floorplan and scan check
(17 of 17) and the utilization check. Release 1.0's whole sign-off has not run on this RTL.

Whole sign-off on the closure's RTL
-----------------------------------

Run one-signoff7 was ``make signoff THREADS=4 SIGNOFF_JOBS=6`` on commit 5fd7d88 in a worktree
outside the project's folder (so sign-off's lock check had no lock to compare, N/A), from an empty
build folder, in 2 hours 40 minutes beside other runs. It gave SIGNOFF FAIL with 27 checks passing
and two failing, neither on the design::

  FAIL  faults       30 of 31 items passed, 2026 s
        fail pending/utilization_wide | nothing fails under the pending row iowaite_ime:faults:utilization_wide: remove the row
  FAIL  record       16 of 19 items passed, 0 s
        fail cell_area_um2 | 16668, recorded as 16209 (within 324)
        fail timed_endpoints | 71450, recorded as 69466 (within 1.39e+03)
        fail wire_length_um | 1.2812e+06, recorded as 1.1706e+06 (within 2.34e+04)

The utilization fault is caught, so its pending row went (commit 4a52854). The record still held
release 1.0's figures from before the grade's RTL and the new outline. The block meets setup by
16.6 ps and hold by 2.3 ps, and gives 9.99 cycles a line, 143.1 mW, 1.94% IR drop, 0 DRC
violations and 99.1% lines and 97.2% branches. The late direct fills that followed are built only
at two lanes, so this run's RTL behaves as the release's at one lane.

Planted faults at two lanes
===========================

In run top2-signoff3 two planted faults stopped other bench runs than the ones that the
configuration named, and two more faults of the cold-stream work were not planted at all,
because they fail the workload run only at seeds that sign-off did not run. We looked at which
runs catch each of the four, and by what message, so that the configuration could name a run that
catches each one by what it breaks.

Each fault was applied with ``patch -p1`` to a copy of the RTL of commit 15f21e8, and the bench
was built with the simulator the way sign-off builds it (same options, ``IME_LANES=2``, the locked
macro models). Every bench run was then made at seeds 1 to 5 (run faults4). The probe gives the
same cycles and messages as sign-off's own fault runs of top2-signoff3 at seed 1, and the clean
copy passes all 50 runs.

Results
-------

=============================  ====  ==============================  ===================================
Fault                          Seed  Runs that fail                  First failure
=============================  ====  ==============================  ===================================
m9_replay_waits_for_fill       1     short                           no progress for 20000 cycles
                               2, 4  none
                               3     idle, miss                      no progress for 20000 cycles
                               5     miss                            no progress for 20000 cycles
lr2_beat_queue_next_only       1     hazard                          no progress for 20000 cycles
                               2     workload, hazard, miss, keys    no progress, STATUS.idle never set
                               3     none
                               4     workload, miss, keys            no progress, STATUS.idle never set
                               5     hazard, miss                    no progress, STATUS.idle never set
tl7_two_fill_slots             3, 5  workload                        cold stream 6.07 and 6.12 (5.75)
tl7_stream_next_line_only      2-4   workload                        cold stream 5.90, 5.91, 5.92
=============================  ====  ==============================  ===================================

The cold stream of the workload run, in cycles a line against its limit of 5.75:

========================  ====  ====  ====  ====  ====
Workload run at seed      1     2     3     4     5
========================  ====  ====  ====  ====  ====
clean RTL                 5.66  5.40  5.32  5.47  5.34
tl7_two_fill_slots        5.57  5.42  6.07  5.64  6.12
tl7_stream_next_line_only 5.41  5.90  5.91  5.92  5.59
========================  ====  ====  ====  ====  ====

The two M-9 and beat-queue faults break progress only. A job or a write line waits for good, and
no check of data, order or rate fails before the no-progress watchdog or the end-of-run idle check
does. The watchdog is therefore the check of what they break, and at seed 1 it fires in the short
run for m9_replay_waits_for_fill and in the hazard run for lr2_beat_queue_next_only. The two
cold-stream faults are caught by a real rate check, but only at other seeds, and seed 3 catches
both. At seed 3 the clean RTL also has its largest margin (5.32), while at seed 1 the clean cold
stream (5.66) is slower than either fault.

Configuration
-------------

The two-lane configuration now names the short run for m9_replay_waits_for_fill and the hazard
run for lr2_beat_queue_next_only, each with a comment that the catch is by the watchdog alone. A
workload run at seed 3 (``+test=workload +seed=3``, named ``test=workload,seed=3``) is the
bench's eleventh run, and tl7_two_fill_slots and tl7_stream_next_line_only are planted and name
it. The two pending rows of the faults check are removed. Sign-off's design and bench checks pass
with the new run (run rtl3)::

  PASS  design       14 of 14 items passed, 10 s
  PASS  bench        15 of 15 items passed, 184 s
  figures: bench_line_cycles=5.17 bench_power_from_ns=6335.3 bench_power_to_ns=10730 bench_release_cycles=6

The new run gives a cold stream of 5.32 and ``line_cycles`` 5.14 there, as in the probe.
``bench_line_cycles`` still comes from the seed-1 workload run. The run takes about 2 s of
simulator time (1.96 s CPU), and sign-off's ``rtl_simulation_s`` went from 19.5 s
(top2-signoff3) to 20.2 s. Sign-off repeats the bench runs in the faults, mutants, coverage and
gate-level checks. We estimate about 60 s of CPU for the 29 faults, up to 100 s for the mutants and
about 115 s for the gate-level runs (4 starts on each netlist, at the 4 to 26 s that the workload
run took on the netlists in top2-signoff3), so about 280 CPU-seconds, or 70 s at four jobs. That
is an estimate and was not measured.

One lane
--------

The one-lane configuration lists m9_replay_waits_for_fill (hazard run) and
lr2_beat_queue_next_only (miss run), and neither cold-stream fault. At one lane, on the same RTL and
at seeds 1 to 5, the named runs still catch both at seed 1. m9_replay_waits_for_fill stops the
hazard run at seed 1 alone ("STATUS.idle never set after traffic ended"), and every run passes at
seeds 2 to 5. lr2_beat_queue_next_only stops the miss run at every seed by the no-progress
watchdog, and some other runs at some seeds. Both entries now say that the catch is by the idle
check or the watchdog alone. The cold-stream faults were not tried at one lane.

Open
----

- The faults check itself was not rerun. At -j 4 it took 57 minutes in top2-signoff3 and now
  plants 29 faults, and the per-fault runs above stand in for it until the next whole run.
- The two progress faults are caught by timing luck, not by a sequence aimed at them: at two
  lanes m9_replay_waits_for_fill passes every run at seeds 2 and 4, and lr2_beat_queue_next_only
  at seed 3, and at one lane m9_replay_waits_for_fill passes every run but at seed 1. An RTL change
  that moves the timing can move or lose the catch again, as the third fill slot did for the
  tamper run.
- tl7_stream_next_line_only clears the limit by 0.16 cycles a line at seed 3, so its catch is
  narrow as well.

On the closure's RTL
--------------------

The whole run top2-signoff5 planted all 32 faults of the two-lane configuration in the closure's
RTL and caught 28 by the run named. The faster write path moved four:

==================================  ============================================================
fault                               bench runs at two lanes, closure's RTL
==================================  ============================================================
``tl7_stream_next_line_only``       workload at seed 1: cold stream 5.82 (limit 5.75); passes at
                                    seed 3, which was named, so the configuration now names seed 1
``lr3_release_behind_pad``          workload at seed 3: cold stream 5.76; passes at seed 1, so the
                                    configuration now names seed 3 (by 0.01 cycles a line)
``m9_replay_waits_for_fill``        all eleven runs pass (workload 5.00 cycles a line); listed
``tl7_prefetch_two_deep``           all eleven runs pass (cold stream 5.71 at seed 1); listed
==================================  ============================================================

The last two are bench misses. Each needs a directed run that holds a metadata fill back longer
than the scheduler model does, which was not written in this pass.

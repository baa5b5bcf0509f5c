Line rate at two lanes, the write buffer's data port
====================================================

Run line-rate4 took up the mixed window of the two-lane workload run, which on commit 15f21e8 ran
at 5.17 cycles a line at seed 1 against the goal of 5.0 and lost 215 lane slots, 200 of them
behind a full beat queue. The bench was built with the simulator from the sign-off file list plus
the lane-slot probe, with ``+define+IME_LANES=2`` (and 1 for the one-lane rows), and run with
``+test=workload``, ``+period_ns=0.709`` and ``+seed=N``, seed 1 unless a row says otherwise.

Cause
-----

The probe now counts the write buffer's data port by kind. A line's own accesses are the four of
the specification's port load table (section Port load): two write beats and two send reads for a
write, two parking writes and two release reads for a read. Everything else is extra work. In the
mixed window on 15f21e8 (6,198 cycles)::

  probe: mixed: write-buffer data port 'own: read parking' 1324 cycles (21.4%)
  probe: mixed: write-buffer data port 'own: release' 1332 cycles (21.5%)
  probe: mixed: write-buffer data port 'own: send' 1066 cycles (17.2%)
  probe: mixed: write-buffer data port 'own: write beat' 1072 cycles (17.3%)
  probe: mixed: write-buffer data port 'other: fill copy' 257 cycles (4.1%)
  probe: mixed: write-buffer data port 'other: fill parking' 212 cycles (3.4%)
  probe: mixed: write-buffer data port 'other: merging write, old beat read' 8 cycles (0.1%)
  probe: mixed: write-buffer data port 'idle' 927 cycles (15.0%)

No merge read, partial-line merge or late check used the port in the window. The extra work is
almost all metadata fills, 469 cycles (7.6%): each fill line was parked in its write-buffer line
and read back into its cache, four accesses a fill. Parking and releases have fixed timing, sends
and fill copies come next, and the beat writer takes what is left, so in stretches of writes its
four-entry queue filled and the in-order intake stopped (469 cycles), and the reads behind the
writes could not reach the lookup.

Fixes
-----

Commit 3165b51 lets the beat writer queue eight accepted requests. The intake then rides out a
stretch of writes while the port serves parking and releases. Sixteen entries were tried and
gave 5.09, because the writes then held the free write lines and the job table, so eight was
kept.

Commit 8cdbcd4 takes the fill work off the port. When a fill's first beat is in the scheduler
interface's boundary register, its cache checks its own reservations. If its data port is free
in the next two cycles, its tag port in the second and its read-modify-write register in both,
the cache loads each beat into that register and writes it into its data macro a cycle later,
with the tag on the second beat. The line then never parks, and the fill ends two cycles after
its last beat. Otherwise the line parks and is copied as before. At seed 1 the counter cache took
50 of its 130 fills straight in and the MAC cache 79 of 130. Most of the others met a data-port
cycle already reserved by a probe or an increment.

==================================  ============  ============  ============
Seed 1, two lanes                   15f21e8       3165b51       8cdbcd4
==================================  ============  ============  ============
``line_cycles``                     5.17          5.06          5.02
mixed window                        6,198         6,068         6,022
slots lost                          215           86            40
  behind a full beat queue          200           86            34
  behind a full job table           15            0             6
intake held by the beat queue       469 cycles    133 cycles    59 cycles
data port, fill parking and copy    469 (7.6%)    462 (7.6%)    268 (4.5%)
data port idle                      927 (15.0%)   797 (13.1%)   963 (16.0%)
reads alone (not judged)            5.60, 165     5.34, 90      5.71, 193
cold stream (limit 5.75)            5.66          5.55          5.33
one lane, ``line_cycles``           9.99          not run       9.99
==================================  ============  ============  ============

The reads-alone figures are cycles a line and lane slots lost. The fill change alone, with four
queue entries, gives 5.10 (152 slots lost).

=====  =====================  =====================
Seed   15f21e8                8cdbcd4
=====  =====================  =====================
1      5.17, cold 5.66        5.02, cold 5.33
2      5.12, cold 5.40        5.12, cold 5.24
3      5.14, cold 5.32        4.99, cold 5.26
4      5.13, cold 5.47        5.01, cold 5.33
5      5.14, cold 5.34        4.99, cold 5.41
=====  =====================  =====================

The mean over seeds 1 to 5 goes from 5.14 to 5.03. The workload run passes at every seed.

Checks
------

Sign-off's bench check (run rtl3) passes at both sizes on 8cdbcd4::

  two lanes: PASS  bench        14 of 14 items passed, 235 s
  figures: bench_line_cycles=5.02 bench_power_from_ns=6115.5 bench_power_to_ns=10385 bench_release_cycles=6
  one lane:  PASS  bench        14 of 14 items passed, 224 s
  figures: bench_line_cycles=9.99 bench_power_from_ns=7098.2 bench_power_to_ns=15602 bench_release_cycles=6

Lint at both sizes gives 28 warnings, where 15f21e8 gave 30, and none is new. The unit benches
pass for the keystream at both sizes, the MAC unit, the register port and the reference model,
and the smoke bench fails as before. Synthesis of the top (run top2-synth4) gives 75,123 cells and
12,836 flops with an area of 31,777.3 um2, against 74,398 cells, 12,716 flops and 31,698.6 um2 on
the frozen RTL: 0.97% more cells, 0.25% more area. Most of the growth is the four queue entries
and the fill data's second source into each cache's read-modify-write register. The equivalence
proof of that netlist against the RTL gives EQUIVALENT.

Each fix was put back as a fault into a copy of 8cdbcd4 and run with the bench at two lanes and
seed 1 (run faults4):

======================================  =====================================================
Fault                                   Two lanes, seed 1
======================================  =====================================================
``lr4_fill_direct_over_reservations``   all ten runs: poisoned reads, wrong counters in
                                        memory, write commands with unknown counters
``lr4_beat_queue_scan_four``            ``hazard``: no progress (watchdog only); nine pass
``lr2_beat_queue_next_only``            ``hazard`` and ``workload``: no progress (watchdog
                                        only); ``miss`` now passes
======================================  =====================================================

At one lane (run faults4a, runs ``workload``, ``hazard``, ``miss``, ``keys``, ``reset`` and
``short``) ``lr4_fill_direct_over_reservations`` fails five of the six with poisoned reads and
unknown counters (``miss`` among them), ``lr2_beat_queue_next_only`` still fails ``miss`` by the
no-progress watchdog, and ``lr4_beat_queue_scan_four`` passes all six, so the one-lane
configuration does not list it.

The patch of ``lr2_beat_queue_next_only`` was rewritten for the wider queue pointer, and its run in
the two-lane configuration is now ``hazard``. Both queue faults are caught only by the no-progress
watchdog. The other planted faults still apply to 8cdbcd4 and were not rerun.

Open
----

- The goal of 5.0 is not met at seed 1 (5.02, 40 slots lost, 34 of them behind a full beat
  queue). Half the fills still park and are copied, because the cache decides in the cycle the
  first beat is registered and the probes reserve its data port up to five cycles ahead. Seed 2
  stays at 5.12.
- The queue's scan beyond the fourth entry is caught at two lanes only, and only by the watchdog.
  The deeper queue itself is covered only by ``line_cycles``. A fault that takes the queue back to
  four entries passes every bench run and shows only as the figure.
- The reads-alone phase, which the bench does not judge, still loses slots behind full read slots
  and a full job table (5.24 to 5.95 over seeds 1 to 5).
- The lock, design, mutant and coverage checks, the faults check of sign-off, the layout and the
  one-lane block's whole sign-off were not run on these commits.

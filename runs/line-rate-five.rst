Line rate at two lanes, late direct fills
========================================

Run line-rate5 was the third attempt at the two-lane line rate. On commit 5fd7d88 the workload
run gave 5.02 cycles a line at seed 1 against the goal of 5.0, and 34 of its 40 lost lane slots
came behind a full beat queue. Half the metadata fills still parked in the write buffer and were
copied from there, which took the write buffer's data port for four cycles a fill. The bench was
built with the simulator from the sign-off file list plus the lane-slot probe and the new fill
park probe, with ``+define+IME_LANES=2`` (and 1 for the one-lane rows), and run with
``+test=workload``, ``+period_ns=0.709`` and ``+seed=N``.

Cause
-----

A fill goes straight into its cache only when the cache's modify register is free in the arrival
cycle and the next one, and its data port in the two cycles after. The fill park probe keeps the
owner of every booked cycle, so it can tell which booking turned each parked fill away. At seed 1
on 5fd7d88::

  fill park: counter cache: 130 fills arrived waiting, 50 straight in, 80 parked
  fill park: counter cache: blocked by data+1 probe read; 26
  fill park: counter cache: blocked by data+2 probe read; 32
  fill park: counter cache: blocked by modify+0 increment capture; data+1 increment write; 10
  fill park: MAC cache: 130 fills arrived waiting, 79 straight in, 51 parked
  fill park: MAC cache: blocked by data+1 probe read; 26
  fill park: MAC cache: blocked by data+2 probe read; 15
  fill park: MAC cache: blocked by modify+0 tag update capture; data+1 tag update write; 7

==========================================  ===============  ===========
Blocking booking (seed 1, two lanes)        Counter cache    MAC cache
==========================================  ===============  ===========
probe read only                             59               43
increment (capture or write)                19               0
tag update                                  0                8
fill copy of another line                   2                0
parked in all                               80               51
==========================================  ===============  ===========

A probe books its data read three cycles ahead and an increment its write five cycles ahead, so
the cycles that a fill needs are often taken before its first beat is seen. Of the booked data
cycles that turned a fill away, 80 were then used on the fill's own way, 35 only on the other way
and 25 not at all (the probe missed). The probe also checked two later timings of the same two
beats: loading both beats one cycle later would have been free for 59 of the parked fills, and
loading only the second beat one cycle later for 53 of the others. Only 19 found neither.

Fix
---

Commit 41db969 lets a direct fill slip. The scheduler interface already keeps each beat for a
second cycle in its arrival register (the register that parks lines), so a beat can be loaded into
the cache's modify register either from the boundary register in its arrival cycle or from the
arrival register one cycle later. The cache tries three timings in order: both beats on time
(loads at 0 and +1, as before), the second beat late (loads at 0 and +2), and both late (loads at
+1 and +2). Each books its modify-register, data and tag cycles as before, and the line parks only
when none is free. The decision is still made in the arrival cycle, so the scheduler interface's
parking is unchanged. The cost is four flops a cache for the timing and a second fill source on the
modify register's input, and no storage is added.

At seed 1 the counter cache now takes 115 of 130 fills straight in and the MAC cache all 130.
Fill parking takes 16 cycles of the data port in the mixed window (118 before), and the window
loses no lane slot::

  probe: mixed: window 5938 cycles, 5938 blocks taken, 0 lane slots lost

==================================  ============  ============
Seed 1, two lanes                   5fd7d88       41db969
==================================  ============  ============
``line_cycles``                     5.02          4.95
mixed window                        6,022         5,938
slots lost                          40            0
fills straight in (counter, MAC)    50, 79        115, 130
data port, fill parking             118 (2.0%)    16 (0.3%)
reads alone (not judged)            5.71          5.59
cold stream (limit 5.75)            5.33          5.24
one lane, ``line_cycles``           9.99          10.01
==================================  ============  ============

=====  ===============================  ===============================
Seed   5fd7d88                          41db969
=====  ===============================  ===============================
1      5.02, cold 5.33, 40 lost         4.95, cold 5.24, 0 lost
2      5.12, cold 5.24, 122 lost        4.99, cold 5.68, 0 lost
3      4.99, cold 5.21, 9 lost          5.02, cold 5.19, 17 lost
4      5.01, cold 5.33, 11 lost         5.03, cold 5.24, 15 lost
5      4.99, cold 5.41, 20 lost         4.99, cold 5.16, 2 lost
=====  ===============================  ===============================

The mean over seeds 1 to 5 goes from 5.03 to 5.00, and the workload run passes at every seed.
Seeds 3 and 4 lose a few more slots than before, and seed 2's cold stream comes within 0.07 of its
limit.

At one lane the figure is set by the lane alone. In both mixed windows the lane took a block in
every second cycle and lost no slot (5,997 blocks in 11,994 cycles on 5fd7d88, 6,004 in 12,008 on
41db969), and ``line_cycles`` differs only by how many requests wait in the job table at the
window's two edges. It reads 9.99, 9.98, 9.99, 10.00 and 10.00 over seeds 1 to 5 on 5fd7d88 and
10.01, 9.99, 10.01, 9.99 and 10.01 on 41db969.

Checks
------

Sign-off's bench check (run rtl5) passes at both sizes on 41db969::

  two lanes: PASS  bench        15 of 15 items passed, 264 s
  figures: bench_line_cycles=4.95 bench_power_from_ns=6118.3 bench_power_to_ns=10328 bench_release_cycles=6
  one lane:  PASS  bench        14 of 14 items passed, 145 s
  figures: bench_line_cycles=10.01 bench_power_from_ns=7176.1 bench_power_to_ns=15690 bench_release_cycles=6

Lint gives 28 warnings at each size, the same ones as before. The unit benches pass for the
keystream at both sizes, the MAC unit, the register port and the reference model, and the smoke
bench fails as before. Of the directed testbenches (``make directed``), ``ime_fill_wake_tb`` still
fails at both sizes, as a listed miss (design review row TL-11): a lookup entry waited 33 cycles at
one lane and 20 at two for a fill that had completed before its wait began. The flush,
flush-with-fills and early-return testbenches pass at both sizes.

Synthesis of the top (run top2-synth5) gives 76,378 cells and 12,854 flops with an area of
31,930.9 um2, against 75,882 cells, 12,848 flops and 31,904.2 um2 for 5fd7d88 synthesized the same
way: 0.65% more cells and 0.08% more area, nearly all of it the second fill source. The
equivalence proof of that netlist against the RTL gives EQUIVALENT.

The fix was put back as fault ``lr5_fill_late_from_boundary``, which loads a late beat from the
boundary register instead of the arrival register. At two lanes and seed 1 it fails eight of the
ten bench runs with poisoned reads, write commands whose counter matches no pending write and wrong
tags in memory (``workload`` first), and ``keys`` and ``reset`` pass. At one lane it fails
``workload``, ``miss``, ``hazard`` and ``short`` (the four runs tried) in the same way. Both
sign-off configurations name it with the workload run, and a check of data catches it, not the
no-progress watchdog. Fault ``lr4_fill_direct_over_reservations`` was rewritten for the new timing
check, and at two lanes it still fails ``miss`` (a write command encrypted with a stale counter) and
``workload``. These builds ran from scratch copies of 41db969 with the patch applied (run faults5).

One lane keeps the on-time fill
-------------------------------

Since the one-lane figure moved only at the window's edges, commit 462e5e0 builds the later
timings at two lanes only (parameter ``LATE_FILLS`` of the metadata cache, set where the top has
more than one lane). At one lane the caches then behave as on 5fd7d88, and fault
``lr5_fill_late_from_boundary`` leaves the one-lane configuration, since nothing there loads a late
beat. Sign-off's bench check on 462e5e0 (run rtl5b)::

  one lane:  PASS  bench        14 of 14 items passed, 189 s
  figures: bench_line_cycles=9.99 bench_power_from_ns=7098.2 bench_power_to_ns=15602 bench_release_cycles=6
  two lanes: PASS  bench        15 of 15 items passed, 192 s
  figures: bench_line_cycles=4.95 bench_power_from_ns=6118.3 bench_power_to_ns=10328 bench_release_cycles=6

Lint gives 28 warnings at each size, the unit benches give the same results as above, and of the
directed testbenches only ``ime_fill_wake_tb`` fails, at both sizes, as before.

Open
----

- Seeds 3 and 4 stay above 5.0 at two lanes (5.02 and 5.03). Their lost slots follow a full beat
  queue (17 and 8) and a full job table (7 at seed 4), which this fix does not touch. Sign-off
  judges seed 1.
- 15 counter fills still park at seed 1, each behind a probe read or an increment booked in both
  of the later timings.
- The layout, the lock, design, mutant and coverage checks and sign-off's fault check were not run
  on these commits here. The release runs make them.

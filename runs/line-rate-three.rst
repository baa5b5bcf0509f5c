Line rate at two lanes, the cold stream
=======================================

Run line-rate3 took up the two-lane workload run where run line-rate2 left it. On commit cb788ae
its cold stream ran at 6.51 cycles a line against the limit of 5.75, so the whole run failed and
none of the checks that read its activity could be judged at either level of the grade. The bench
was built with the simulator from the sign-off file list plus the lane-slot probe, with
``+define+IME_LANES=2`` (and 1 for the one-lane rows), and run with ``+test=workload`` and
``+period_ns=0.709``, seed 1 unless a row says otherwise. For the figures in the tables the C++
was compiled without optimization, which changes no result. The final commit was also built
exactly as sign-off builds it, and its ten runs gave the same figures.

The probe now adds the lost lane slots up by the cause it sees where each gap starts. A gap
with every job waiting for a metadata fill counts as a fill. Otherwise it is put down to what
held the intake most often over the 60 cycles before the gap, and a cold-stream gap with the job
table full of reads that wait for a fill counts as "job table full". For each read slot the probe
also measures the time from intake to the read command, from command to arrival and from arrival
to release, and it counts the cycles in which the reorder-buffer head had its line and was not
released, by reason.

Causes
------

On cb788ae the cold stream lost 290 slots. Of these, 238 followed a job table full of reads that
waited for a metadata fill. The prefetch kept two metadata lines in hand, which is 32 data lines
or 160 cycles at two lanes, and the scheduler model returns a line in 24 to 200 cycles. At every
slow return the stream stopped for about 50 cycles. A deeper prefetch needs more fills in flight,
and each cache had two fill slots.

With the fills fixed, the stream ran out of read slots instead (136 slots lost on commit
495affe). The 51 read slots are released in order, so a slot is held from intake until every
older read has come back. A slot was held for 294 cycles on average, 30 of them from intake to
command, 118 until the line arrived and 145 until its release. The head had its line and waited
for 75 cycles behind a pending pad write and for 481 cycles behind parking::

  probe: cold stream: read slot mean (max) cycles, intake to command 30.5 (221), command to arrival 117.9 (205), arrival to release 145.3 (261), 170 reads
  probe: cold stream: head arrived and not released, 'mask port: pad write' 75 cycles
  probe: cold stream: head arrived and not released, 'write-buffer port: park' 399 cycles
  probe: cold stream: head arrived and not released, 'write-buffer port: park next cycle' 82 cycles

A release needs the write buffer's data port for two cycles and the mask port in the first, and
an arriving line is parked at a fixed time, so a release fits only between two parked lines. The
pad register's write had the mask port ahead of a release, so a release that met a pending pad
lost its window, and the next window came only after the next parked line.

Fixes
-----

Commit 495affe gives each metadata cache three fill slots (fill IDs 64 to 66 and 68 to 70, parked
in the unused write-buffer lines of the same numbers) and prefetches a stream three lines deep,
which lasts 240 cycles at two lanes. A stream is now also seen when a second demand miss falls on
another word of the same metadata line, which happens while the first line of the stream is still
on its way. Before, the stream was seen only at the first hit on its second line, and its third
line left only 80 cycles before it was needed. Prefetching three lines at every demand miss was
tried first. It made the miss run stall, because lookups that kept retrying reserved the counter
cache's data port in every cycle and a write-back read never started, so it was not kept (see
Open).

Commit 1943cd7 lets a release take the mask port ahead of a pending pad write. The pad follows
one cycle later, because a release starts only when nothing parks in its two cycles, and pads come
at most one every five cycles, so the one-entry pad register never meets the next pad while it
waits (the bench's assertion on it stayed quiet in every run).

Results
-------

==================================  ============  ============  ============
Seed 1, two lanes                   cb788ae       495affe       1943cd7
==================================  ============  ============  ============
``line_cycles``                     5.14          5.15          5.17
mixed window, slots lost            213           202           215
  behind a full beat queue          170           202           200
  behind a full job table           33            0             15
  behind a metadata fill            10            0             0
reads alone (not judged)            5.80          6.31          5.60
cold stream (limit 5.75)            6.51          5.80          5.66
cold stream, slots lost             290           136           109
  behind fills (job table full)     238           0             50
  behind full read slots            28            136           59
  behind a metadata fill            24            0             0
cold stream, read slot held         253 cycles    294 cycles    261 cycles
workload run                        fails         fails         passes
ten runs at two lanes               9 pass        not run       10 pass
ten runs at one lane                10 pass       not run       10 pass
one lane, ``line_cycles``           9.99          not run       9.99
==================================  ============  ============  ============

The 50 slots of 1943cd7 behind a full job table are one gap at the start of the cold window, while
the first prefetched lines are still on their way.

=====  ===========================  ===========================  ===========================
Seed   cb788ae                      495affe                      1943cd7
=====  ===========================  ===========================  ===========================
1      5.14, cold 6.51              5.15, cold 5.80              5.17, cold 5.66
2      5.14, cold 6.74              5.13, cold 5.66              5.12, cold 5.40
3      5.17, cold 6.46              5.18, cold 5.62              5.14, cold 5.32
4      5.29, cold 6.64              5.23, cold 5.73              5.13, cold 5.47
5      5.29, cold 7.06              5.19, cold 5.67              5.14, cold 5.34
=====  ===========================  ===========================  ===========================

The figures are ``line_cycles`` of the two-lane workload run and its cold stream. On 1943cd7 the
workload run passes at every seed, and ``line_cycles`` has a mean of 5.14 against 5.21 on cb788ae.

Checks
------

Each fix was planted back as a fault in a copy of the final RTL (run faults3) and built at two
lanes. The bench caught four of them at seed 1:

================================  ===========================================================
Fault                             Two lanes, seed 1
================================  ===========================================================
``tl7_prefetch_two_deep``         ``workload``: cold stream 6.52 cycles a line
``tl7_third_fill_id_dropped``     all ten runs: no progress (``workload`` first)
``lr3_pad_write_with_release``    nine runs: wrong response IDs and order (all but ``idle``)
``lr3_release_behind_pad``        ``workload``: cold stream 5.80 cycles a line
================================  ===========================================================

Two faults pass at seed 1 and fail the workload run only at other seeds.
``tl7_two_fill_slots`` gives a cold stream of 5.57 at seed 1 and fails at seeds 3 and 5 (6.07,
6.12). ``tl7_stream_next_line_only`` gives 5.41 at seed 1 and fails at seeds 2, 3 and 4 (5.90,
5.91, 5.92). Sign-off runs seed 1 only, so neither fix is covered there.

Fault ``m9_no_fill_protection`` was rewritten for the protection check's new loop. The other
planted faults still apply with ``patch -p1``. At one lane the three planted faults in the
metadata cache still fail their named runs on 1943cd7: ``m9_no_fill_protection`` and
``m10_fill_passes_write_back`` the ``miss`` run (no progress, a poisoned read), and
``dr3_no_prefetch`` the ``workload`` run (cold stream 18.74 against 11.5). The other faults were
not rerun.

In run rtl2 sign-off's design and bench checks of the one-lane configuration pass on 1943cd7::

  PASS  design       14 of 14 items passed, 9 s
  PASS  bench        14 of 14 items passed, 130 s
  figures: bench_line_cycles=9.99 bench_power_from_ns=7137.9 bench_power_to_ns=15634 bench_release_cycles=6

The unit benches, the lock check and the two-lane configuration's sign-off checks were not run.

Open
----

- The goal of 5.0 at two lanes is not met (5.17 at seed 1). The mixed window still loses about 200
  slots behind a full beat queue, where the write buffer's data port is 85% busy, as run
  line-rate2 found.
- The reads-alone phase, which the bench does not judge, runs at 5.31 to 5.85 over seeds 1 to
  5. A read slot is held about 260 cycles, and 51 slots then allow about 5.1 cycles a line.
  Parking and releases take four of the data port's cycles a line, and a release needs two in a
  row.
- Lookups that retry without end (a refused pin) can reserve a cache's data port in every cycle,
  and a write-back read or a fill copy then never starts. The bench met this only with three
  prefetches at every demand miss, which is not built. Holding new probes while a fill waits for
  the port cleared it, but nothing in the locked bench reaches the case now, so that change was
  not kept. The livelock stays possible in principle and is listed here.
- The pipeline model of the lookup keeps two fill slots a cache and was not run with three.
- A demand miss and a stream now start up to three fills, so a pattern that misses on two words
  of a metadata line and then leaves it prefetches three unused lines.

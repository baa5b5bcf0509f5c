Line rate at two lanes
======================

Run line-rate2 looked for the lane slots that the two-lane build loses in the workload run. At
two lanes the keystream takes a block in every cycle and a line needs five, so the goal of 5.0
cycles a line holds only if the lanes never go without a block inside the rate window. Commit
ea33a24 measured 5.36, and the cold stream of the same run failed its limit (6.82 cycles a line
against 5.75), so the run failed.

We extended the probe of the one-lane record (``tb/probes/lane_slot_probe.sv``). It now counts
three windows (the mixed traffic of ``line_cycles``, the reads alone and the cold stream), prints
each run of lost slots with the job table and the last 60 cycles of the intake, the job count and
the beat writer, and adds up the use of the write buffer's data port and the cycles in which the
intake took no request, by cause. The bench was built with the simulator from the sign-off file
list plus the probe, with ``+define+IME_LANES=2`` (and 1 for the one-lane rows, run
line-rate2a), and run with ``+test=workload`` and seed 1 unless a row says otherwise.

Causes
------

Nearly every gap began with an empty or almost empty job table, so the lanes ran dry behind the
intake.
The intake takes requests in order, a query cycle and then an act cycle each, and in the mixed
window it was busy in every cycle: 1,200 requests took 2,400 cycles, and the rest went to
requests that could not act and queried again. Three causes held it:

- The drain engine took the write lines' match in the intake's query cycle, and the request
  waited a cycle. That cost 539 cycles, one for every drained write line.
- The beat writer queued two accepted writes. It gets the write buffer's data port only in the
  cycles that parking, releases, sends and fill copies leave, and between jobs it waits for the
  mask port, so in stretches of writes the queue was full for 725 cycles and the reads behind the
  writes could not reach the lookup. A typical gap, with the intake (``B`` queue full, ``W``
  write taken) and the beat writer (``p`` park, ``r`` release, ``f`` fill copy, ``s`` send, ``g``
  its own beat) over the same cycles::

    probe:   intake qBqBqBqBqBqBqBqBqWDqRqRDqWqBqBqWqBDqWqBDqBqBqBqBqBqBqBqBqBqB
    probe:   jobs   444333332222211111001223344444444433444334443333322222111110
    probe:   beats  sgpprrfrrfsfrrgmgrrgmsgpprrgxxmgsgmrrspprrspprrrrrrpprrfsppr

- Reads waited 1,022 cycles for a job-table entry. A full table keeps the lanes busy, so this
  costs slots only together with the two causes above.

The keystream holds of the reorder buffer played no part. Read returns park in the write buffer
and never take the reorder-buffer port, and no hold was ever asked to take a second block (the
overflow assertions stayed quiet at both sizes).

Fixes
-----

Commit 17c472f moves the drain engine's match to the intake's act cycle. The act closes the older
lines of its address by the match registered at its query, which is exact because only the intake
allocates lines. Commit addd5ed lets the beat writer queue four accepted requests, and a line
opens for draining only when no later queued job targets it. The refused query cycles are gone,
and the cycles with the beat queue full fell from 725 to 474.

Two more changes were tried and taken out again. Giving the beat writer the data port ahead of
sends and fill copies starved the send engine: the intake then waited 407 cycles for a free write
line and the figure rose to 5.48 (563 slots lost). Giving its mask writes priority on the mask
port gave 5.09 at two lanes (a mean of 5.14 over seeds 1 to 5 against 5.21), but the one-lane
build then lost four slots to a probe stall in the lookup and measured 10.01 against its goal of
10.0, so it was not kept. On addd5ed the probe found the data port idle in 318 cycles of the
window while the next write's beat waited behind the previous write's mask. A mask stage that
lets the next job write its beats meanwhile passed all ten runs at two lanes but gave 5.24 at
seed 1 and a mean of 5.19 over seeds 1 to 5, against 5.21, so it was not kept either.

Results
-------

==============================  ====================  ====================
Seed 1                          RTL ea33a24           RTL addd5ed
==============================  ====================  ====================
two lanes, mixed window         6,433 cycles          6,172 cycles
blocks taken, slots lost        6,000, 433            5,959, 213
``line_cycles``                 5.36                  5.14
intake: drain match             539 cycles            0
intake: beat queue full         725 cycles            474 cycles
intake: job table full          1,022 cycles          1,412 cycles
reads alone                     5.87 (260 lost)       5.80 (226 lost)
cold stream (limit 5.75)        6.82 (350 lost)       6.51 (290 lost)
ten runs at two lanes           workload fails        9 pass, workload
                                (others not rerun)    fails
one lane, ``line_cycles``       9.99 (0 slots lost)   9.99 (1 slot lost)
ten runs at one lane            not rerun             pass
==============================  ====================  ====================

Over seeds 1 to 5 the two-lane ``line_cycles`` went from 5.36, 5.35, 5.22, 5.37 and 5.40 to
5.14, 5.14, 5.17, 5.29 and 5.29. The cold stream varies with the state left by the earlier
phases (5.99 to 7.24 before, 6.46 to 7.06 after) and fails its limit at every seed. At one lane
seeds 2 to 4 give 10.01, 10.02 and 9.97 before and 10.02, 9.99 and 10.00 after, with no slot lost
in any, because the window can hold a few more or fewer than 6,000 blocks. The one-lane figure of
seed 1, which the sign-off bench runs, is 9.99 on both.

Checks
------

The keystream holds of the reorder buffer (design review row TL-4) stay at one block a half, as
the specification derives in section Port load. Named assertions now stop the bench if a half
gets blocks in two consecutive cycles or a hold would take a second block. Neither fired in any
run of either size. The planted faults were built into a copy of the RTL at each size (run
faults2) and run with the bench:

==============================  ==========================================  ==========================
Fault                           Two lanes                                   One lane
==============================  ==========================================  ==========================
``tl4_release_over_hold``       hold overflow assertion in 8 of 10 runs,    hold overflow assertion in
                                ``short`` first                             all 8 runs tried, ``short``
``lr2_alloc_live_match``        poisoned or wrong reads in ``miss``,        poisoned or wrong reads in
                                ``keys``, ``reset`` and ``hazard``          ``miss`` and ``keys``
``lr2_beat_queue_next_only``    poisoned read in ``hazard``, no progress    no progress in ``miss``
                                in ``workload`` and ``miss``                and ``keys``, the other
                                                                            eight runs pass
==============================  ==========================================  ==========================

Eight of the one-lane sign-off's planted faults touch the write buffer, the intake, the top or the
reorder buffer (``dr1``, ``dr4``, ``dr5``, ``dr6``, ``dr7``, ``m1``, ``r2_1`` and ``r2_4``). Each
still fails its named run at one lane on addd5ed. The other twelve were not rerun.

The ten runs at seeds 2 and 3 on addd5ed all pass at one lane, and at two lanes all but the
workload, whose cold stream runs at 6.74 and 6.46.

On addd5ed the unit benches (``scripts/run_unit.sh``, run unit2) pass for the keystream at both
sizes, the MAC unit, the register port and the reference model. The smoke bench fails with three
errors, as it did before this work. In run rtl1 sign-off's design and bench checks of the
one-lane configuration pass, with ``bench_line_cycles`` 9.99 and ``bench_release_cycles`` 6::

  PASS  design       14 of 14 items passed, 12 s
  PASS  bench        14 of 14 items passed, 144 s
  figures: bench_line_cycles=9.99 bench_power_from_ns=7346.3 bench_power_to_ns=15850 bench_release_cycles=6

The lock check did not run. It gave N/A, because the checkout it ran in has no lock folder beside
it, so the locked files were not compared by sign-off there. None of them changed in these
commits.

Open
----

The goal of 5.0 is not met, and the two-lane workload run still fails on its cold stream. The
causes that remain, measured at seed 1 on addd5ed:

- The write buffer's data port is 85% busy in the mixed window (1,454 cycles of parking, 1,226
  of releases, 1,136 of sends, 1,146 of write beats and 262 of fill copies in 6,172), which would
  be 87% at 5.0 cycles a line. Each metadata fill is parked and copied through this port (four
  accesses), beyond the four accesses a line that the port load table counts. The beat writer
  still stalls the intake in stretches of writes.
- In about five gaps four or five jobs were ready and not launched, because a cache's probe port
  was busy.
- In the cold stream five reads wait in the table for a metadata fill in each of six gaps of
  about 50 cycles. The prefetch keeps two metadata lines in hand, which is 32 lines or about 160
  cycles at two lanes, while the scheduler model returns a line in up to 200 cycles. A third fill
  slot in each cache would cover it. Lines 32 to 71 of the write buffer are unused.
- The reads-alone phase, which the bench reports but does not judge, waits 460 cycles for a
  reorder slot, because in-order release holds about 45 of the 51 slots with 200-cycle returns.

The faults that cover the two fixes (``lr2_alloc_live_match``, ``lr2_beat_queue_next_only``)
make the bench fail on data and progress, not on the rate. A change that undoes either fix as a
matter of rate alone would show only in ``line_cycles`` at two lanes, whose run already fails.

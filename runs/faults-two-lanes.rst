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

With the late direct fills
--------------------------

The late direct fills of the metadata caches (commits 41db969 and 462e5e0) move the fill timing at
two lanes, so we planted every bench-caught fault of the two-lane configuration again in a scratch
copy of commit 4a52854 (run faults6). The bench was built with the simulator as sign-off builds it
(same options and macro models, ``IME_LANES=2``), with the C++ compiled at ``-O0`` to save time.
The clean copy gives the same figures as sign-off's bench check (4.95 cycles a line and a cold
stream of 5.24 at seed 1, 5.02 and 5.19 at seed 3). Seven faults of the rate and prefetch work
(dr3_no_prefetch, tl7_two_fill_slots, tl7_stream_next_line_only, lr3_release_behind_pad,
lr2_beat_queue_next_only, lr4_beat_queue_scan_four and lr4_fill_direct_over_reservations) ran
all eleven bench runs. For the others the named run came first, and the rest followed only where
it passed.

==================================  ======================  ==================================================
Fault                               Named run               Result on this RTL
==================================  ======================  ==================================================
dr1_free_at_command                 hazard                  fails: read of 20000 poisoned
dr2_stale_tag_entry                 miss                    fails: read of 1000040006 poisoned
dr3_no_prefetch                     workload                fails: cold stream 14.88 (limit 5.75)
dr4_keystream_dropped               workload                fails: write command matches no pending write
dr5_check_before_hash               short                   fails: read of 1041 poisoned
dr6_merge_while_draining            hazard                  fails: no progress (watchdog only)
dr7_merge_any_key                   hazard                  fails: write command matches no pending write
dr8_counter_wrap                    miss                    fails: write command with no write pending there
dr8_keys_kept                       reset                   fails: metadata read with slot ID 0
r2_1_merge_needs_read_slot          hazard                  fails: no progress (watchdog only)
r2_2_counter_read_only              hazard                  fails: read of 20000 poisoned
r2_3_flush_skips_dirty              reset                   fails: read of 8000 poisoned
r2_4_merge_after_read               hazard                  fails: no progress (watchdog only)
r2_5_no_lost_write_mark             miss                    fails: read of 1000090008 not poisoned
m7_no_same_set_hold                 miss                    fails: read of 1000040000 poisoned
m8_miss_keeps_credit                miss                    fails: no progress (watchdog only)
m9_no_fill_protection               miss                    fails: no progress (watchdog only)
m10_fill_passes_write_back          miss                    fails: read of 10000b0000 poisoned
m1_drain_not_held                   hazard                  fails: read of 20032 poisoned
tl4_release_over_hold               short                   fails: the reorder buffer's hold assertion
lr2_alloc_live_match                miss                    fails: read of 1000040000 poisoned
lr2_beat_queue_next_only            hazard                  fails: no progress (watchdog only)
tl7_third_fill_id_dropped           workload                fails: no progress (watchdog only)
tl7_two_fill_slots                  workload, seed 3        passes, cold stream 5.34: **miss**
tl7_stream_next_line_only           workload                passes, cold stream 5.34: **miss**
lr3_pad_write_with_release          hazard                  fails: read of 20000 out of order
lr3_release_behind_pad              workload, seed 3        passes, cold stream 5.46: **miss**
lr4_beat_queue_scan_four            hazard                  fails: no progress (watchdog only)
lr4_fill_direct_over_reservations   miss                    fails: write command with a stale counter
lr5_fill_late_from_boundary         workload                fails: write command matches no pending write
==================================  ======================  ==================================================

The three misses pass all eleven bench runs. Their cold streams, in cycles a line against 5.75:

==========================  =============  =============
Workload run                seed 1         seed 3
==========================  =============  =============
clean RTL                   5.24           5.19
tl7_two_fill_slots          5.12           5.34
tl7_stream_next_line_only   5.34           5.41
lr3_release_behind_pad      5.53           5.46
==========================  =============  =============

The cause was not traced. A likely one is that a direct fill ends two cycles after its last beat,
and with the later timings nearly every fill goes straight in, so a cold stream that waits for a
fill slot, fetches one line ahead or loses release windows still keeps within the limit. Their
entries stay as they are, with these figures in their comments, and each has a pending row. Eight
of the faults still caught are caught by the watchdog alone (marked above), among them
r2_4_merge_after_read, which a data check caught in the first faults run. Each of their entries
now says so in a comment.

At one lane, where the caches keep the on-time fill, lr4_fill_direct_over_reservations fails its
named run (``miss``, a write command encrypted with counter 2 where 1 was expected) and
dr3_no_prefetch fails ``workload`` (cold stream 19.51 against 11.50). The other one-lane faults of
the metadata cache were not rerun.

Not run here: sign-off's own faults check, and seeds other than 1 and 3.

The held-fill testbench was then run with each of the three misses applied at two lanes (run
faults6a, ``make directed DIRECTED_LANES=2 DIRECTED_BENCHES="held_fill late_fill"`` in scratch
copies of commit 0c7e350). ``tl7_stream_next_line_only`` fails its prefetch lead ("stream entered
metadata line 1 of the counter cache before line 2 was fetched"), so the configuration now names
that command for it. ``tl7_two_fill_slots`` and ``lr3_release_behind_pad`` pass both testbenches
and stay listed.

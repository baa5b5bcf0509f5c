Pipeline model on the RTL's lookup rules
========================================

The pipeline model was rewritten to follow ``ime_lookup`` and ``ime_meta_cache`` cycle by
cycle: the unordered job table, the candidate chosen a cycle ahead, the two-cycle hold of a set
after a drain's probe, the wake-up after a fill, both fill slots of each cache with victim
choice, write-back, copy and protection, and the pins and tag updates of the tag cache. The
model README describes it. Its first run with a dirty line as the victim of a fill found a fault
in the RTL, which became review row M-10.

Cause and fix
-------------

A fill command does not need the line buffer, but a write-back does, and the line buffer may
hold a drain's write data for as long as the scheduler is not ready for it. When a fill for Z
evicted a dirty line X, its write-back waited for the buffer. A read of X then missed, the
second fill slot took the other way, and its fill command of X went east first. The scheduler
returned the old X, so the counter cache lost an increment and the tag cache an update. The
metadata cache now holds every fill command while one of its write-backs is in the victim-tag
or request state (commit ae7d8d4, seven lines, no flop). The model run
pipeline_fill_passes_write_back keeps the old rule and takes a stale counter or tag.

The bench sequence m10_fill_behind_write_back in ``+test=miss`` builds the same case: X written
and then made least recently used by a read of Y in the same set, scheduler write data held,
then reads of Z and X. On the frozen RTL it fails in each of its three rounds::

  BENCH FAIL: cycle 93162: read of 10000b0000 id 389: poison 1, expected READ_DATA
  BENCH FAIL: cycle 95024: read of 10000b0010 id 38f: poison 1, expected READ_DATA
  BENCH FAIL: cycle 96890: read of 10000b0020 id 395: poison 1, expected READ_DATA
  BENCH FAIL: cycle 120804: ERR_MAC 170, expected 167

The trace of the first round shows the fill read of counter line 810000b000 at cycle 92264 and
the write-back of the same line at cycle 92811.

Results
-------

=====================================  ==========================  ==========================
Check                                  frozen RTL (6afa6fe)        with the fix (ae7d8d4)
=====================================  ==========================  ==========================
``+test=miss`` with the new sequences  fail, 4 checks              pass
sign-off design and bench (bench1)     not run                     pass, 10 of 10 runs
pipeline model, write-back order       stale counter or tag        pass, 790,057 states
=====================================  ==========================  ==========================

The ten runs took 9.1 s of simulation on the bench build of the brief and 170 s for sign-off's
bench check including its build. Sign-off's lock check was not applicable in this worktree
(no lock folder beside it). The layout, timing and gate-level checks were not run on the
changed RTL, which needs a new layout.

The sequence m7_wake_together, which the model's counterexample for M-7 gave, passes on both
RTL versions. It was not run on RTL without the set hold, so it is not shown to catch that
fault.

Write-after-read at the drain (run model2)
------------------------------------------

Commit 1d66124 moved the write-after-read rule of the RTL from the intake to the drain (see Line
rate at one lane). The pipeline model still kept a write out while a read of its line was in the
job table, so it no longer checked the RTL. It now takes the write at once and marks its line
with the table entries that held a read of its address, as ``l_war`` does, and a merge adds
marks. A mark clears the cycle after its entry leaves the table. The drain engine holds the
oldest open line while a mark is set, and for one cycle while the intake merges into it.

The old broken-rule run is replaced by pipeline_drain_passes_read, which drops the hold at the
old run's size (reads and full writes of A, two requests, cold caches). Read A misses, write A
is taken, its line drains first and the read takes the new counter::

  pipeline_drain_passes_read              2307 states    0 s  caught: lookup took a stale counter

Script 5 (read A, write A, read A, cold, fills of 40 cycles, fixed timing) is added as a
progress run, because no other progress run has a read ahead of a write of its line. A scratch
invariant that fails once a marked line has a read waiting for it tripped in this run and in
pipeline_cold, so both reach the case.

==============================  ===============================  ===============================
Run                             before (intake rule)             model2 (drain hold)
==============================  ===============================  ===============================
pipeline_resident               920,125 states, 52 s             929,215 states, 54 s
pipeline_cold                   588,697 states, 39 s             654,793 states, 43 s
pipeline_evictions              1,109,603 states, 73 s           1,110,195 states, 70 s
pipeline_progress               243,849 states, 167 s            244,375 states, 172 s
pipeline_write_between_reads    not run                          1,532 states, pass
broken M-1 rule                 stale counter                    stale counter
==============================  ===============================  ===============================

Every other run has the state count it had before. All 13 passing runs pass and all 23
broken-rule runs are caught, and the longest run takes 172 s. The block issuer's hold of a last
block behind a waiting read command is not modelled. The model takes a request in one cycle
where the RTL queries and acts in two, and its table can free an entry and take it again in one
cycle, which the RTL cannot. A mark then clears at once.

Three fill slots (run model3)
-----------------------------

The RTL has had three fill slots a cache since run line-rate3 (commit 495affe), and the pipeline
model kept two. The model now has three (``SLOTS``), and ``make model`` ran all 36 runs with them
on four threads (26.6 minutes on the shared machine, 1,202 s of it checking). Every pipeline run gave exactly the state count it had with two slots, and a
scratch invariant that fails once the third slot leaves its idle state did not trip in them. At
those sizes no third fill ever starts, because no run has misses on three metadata lines at once.
So the thirteen passing runs say nothing new about three slots, and the 23 broken-rule runs are
caught as before.

Script 6 (full write of B, then reads of A and C, cold caches) misses on all three metadata lines
of the set, so three fills of a cache run at once in its two ways, and the third waits for a
victim while both ways are filling. The scratch invariant trips in it, as does a second one that
fails when the third slot waits for a victim with both ways filling. Two progress runs at fixed
timing were added to ``make model``:

===============================  =========================================  ========  =======
Run                              Size                                       States    Seconds
===============================  =========================================  ========  =======
pipeline_three_fills_fixed       script 6, cold, fixed timing, progress     6,966     3
pipeline_three_fills_slow        as above with fills of 40 cycles           24,033    17
===============================  =========================================  ========  =======

Both pass: counters, the counter and tag each read takes, pins, update order, deadlock and
progress. ``make model`` then ran once more with them, 38 runs in 18.6 minutes: all 15 passing
runs pass and all 23 broken-rule runs are caught. There is no counterexample, so no new test. The same script with free timing did not
finish within five minutes (3.26 million states explored at 291 s, and as many at 282 s with
one issue cycle a job), nor did a free mix of three reads and full writes of A, B and C on
cold caches (4.47 million at 335 s) or that mix at fixed timing with the progress check, whose
liveness pass had not ended after 489 s with 1.15 million states. So three fills at once are
checked only at fixed timing, and the free-timing runs still check at most two fills at once.

The model does not hold probes for a waiting victim tag read, write-back read or fill copy
(review row TL-9). With three table entries it cannot have the six jobs that probe in every
cycle, so it cannot reach that starvation either, and the directed testbench covers it instead.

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

Faults caught with a held metadata fill
=======================================

On the closure's RTL two planted faults of the two-lane configuration passed every bench run
(run top2-signoff5). ``m9_replay_waits_for_fill`` lets a job that missed be probed again only when
a fill of its cache completes, also when no fill is active. ``tl7_prefetch_two_deep`` makes the
first hit on a prefetched metadata line fetch two lines after it instead of three. With three fill
slots and direct fills the bench's scheduler never leaves a job waiting on a fill long enough for
the watchdog, and the bench's cold stream (5.71 cycles a line with the fault at seed 1) stays under
its limit of 5.75. Neither check of the bench looks at what the faults break.

The directed testbench
----------------------

``ime_held_fill_tb`` drives and observes the top's ports alone, with the locked scheduler model.
The model draws a read's return when it takes the command, so the testbench sets the model's delay
from the command's address in the same cycle. One metadata fill is held back for 150 cycles, and
every other read returns after 24.

The first part sweeps a race. A read misses in both caches, and the fill of one cache is held. A
second read of the same line is sent 40 cycles before the held line returns, then one cycle later
in each trial up to 8 cycles after it, once with the counter fill held and once with the MAC fill
held (98 trials). In one of these trials the second read finds the line on its way, and the fill
completes between its probe and the cycle in which it starts to wait. The specification (Ordering
rules, Metadata) has such a job probed again at once when no fill of its cache is active. The
second read must be served within 200 cycles of the held line's first beat at the east port. The
slowest trial takes 62 cycles at two lanes and 72 at one.

The second part reads a cold stream of twelve metadata lines, one read every 16 cycles after the
previous one was taken. The specification (Lookup and metadata) has the first hit on a prefetched
line fetch the three lines after it. So when the stream's first read of metadata line K is taken
in, lines K, K + 1 and K + 2 of both caches must already have gone east. That is checked from the
stream's second metadata line on (66 checks). The clean RTL sends line K + 2 at least 234 cycles
before the stream reaches K, at both sizes.

Every response is checked against the reference model, and the run ends with the memory image
and ``ERR_MAC``. The run takes about 45,000 core cycles, 1.5 s at one lane and 2.1 s at two.

Results
-------

The faults were applied with ``patch -p1`` to copies of the worktree at commit 1178b3f, and
``make directed DIRECTED_BENCHES=held_fill`` was run in each copy at each size (run held-fill1).

===============================  =====  ====  =======================================================
RTL                              Lanes  Run   First failure
===============================  =====  ====  =======================================================
clean                            1, 2   pass
``m9_replay_waits_for_fill``     1, 2   fail  replay wait: read of 0001001180 (id 08d, offset -5) not
                                              served within 200 cycles of its counter fill's return
``tl7_prefetch_two_deep``        1, 2   fail  prefetch lead: stream entered metadata line 2 of the
                                              counter cache before line 4 was fetched
===============================  =====  ====  =======================================================

With ``m9_replay_waits_for_fill`` the read at offset -5 waits for a fill that never comes and the
no-progress check then ends the run. With ``tl7_prefetch_two_deep`` every lead check from metadata
line 2 on fails in both caches (20 failed checks).

Configuration
-------------

Both configurations list the testbench as an extra bench, so it also runs in the mutant and
coverage checks. In the two-lane configuration both faults are now judged by
``make directed DIRECTED_LANES=2 DIRECTED_BENCHES=held_fill``, and sign-off looks for the line of
the check that each one breaks (``replay wait: read of`` and ``prefetch lead: stream entered
metadata line``). In the one-lane configuration ``m9_replay_waits_for_fill`` was caught by the
hazard run's end-of-run idle check alone, and now names the directed run at one lane.
``tl7_prefetch_two_deep`` is not planted at one lane, although the testbench catches it there too.

Sign-off
--------

Sign-off's design, bench and mutant checks pass on commit 50c38e5 with the testbench listed
(runs top2-design6 and top2-bm6, ``--only bench,mutants -j 4``)::

  PASS  design       14 of 14 items passed, 12 s
  PASS  bench        15 of 15 items passed, 219 s
  PASS  mutants      2 of 2 items passed, 1598 s
        note: survivor 32 (all): rtl/ime_meta_cache.sv:352: u_mac_cache.rq_busy[0] stuck at 0 ...

Sign-off's faults check planted all 32 faults of the two-lane configuration on commit 50c38e5
(run top2-faults6, ``--only faults -j 6``, 51 minutes on a loaded machine). Every fault was caught
by the run or command named. The check failed only on the two pending rows of these faults, which
had nothing left under them, and the rows are now removed::

  FAIL  faults       32 of 34 items passed, 3072 s
        fail pending/m9_replay_waits_for_fill: nothing fails under the pending row ...: remove the row
        fail pending/tl7_prefetch_two_deep: nothing fails under the pending row ...: remove the row

  m9_replay_waits_for_fill  pass  the command exited with 2 and printed 'replay wait: read of'
  tl7_prefetch_two_deep     pass  the command exited with 2 and printed 'prefetch lead: stream
                                  entered metadata line'

=============================  ==========================  ==============================
Faults of the two-lane grade   top2-signoff5               top2-faults6
=============================  ==========================  ==============================
caught by the run named        28 of 32                    32 of 32
m9_replay_waits_for_fill       every bench run passes      held-fill run, replay wait
tl7_prefetch_two_deep          every bench run passes      held-fill run, prefetch lead
=============================  ==========================  ==============================

The survivors are the four of run top2-mutants5 (32, 90, 95 and 98), so the new testbench catches
no mutant that the others missed. The mutant check took 27 minutes on a loaded machine, where it
had taken 18 with two extra benches and coverage.

Open
----

- The race of the first part shows first at offset -5, and the run ends there with the fault. A
  copy of the testbench with the counter trials taken out (not committed) stops at offset -5 of the
  MAC trials in the same way at two lanes, so both caches reach it. A change of the probe
  pipeline's timing moves the offset, which the sweep covers from 35 cycles earlier to 13 later.
- The replay limit of 200 cycles is a margin over the 62 to 72 cycles measured, not a figure of the
  specification. A job that waits on another active fill (design review TL-11, the fill wake-up
  testbench) is not in this testbench, because no other fill of the cache is active in a trial.
- The one-lane faults check was not rerun, so its new entry for ``m9_replay_waits_for_fill`` rests
  on the command run by hand above (run held-fill1).
- The testbench's message was changed after these runs (commit 31fcabd) so that the held cache is
  named without padding. The lines that sign-off looks for are unchanged, and the testbench passes
  at both sizes after it.

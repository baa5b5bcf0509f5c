Fourth mutant run
=================

Sign-off's mutant check on the two-lane top
(``signoff run signoff/iowaite_ime_2lane.toml --only lock,design,bench,mutants,coverage -j 4``, run
fn2-s6, on the RTL of commit 2d70b58) passed both bars, with 28 of 30 over all modules and 17 of 20
in control logic. Five mutants survived. We planted each one by hand in a scratch copy of the RTL,
outside the repository, and ran the directed testbenches on it (run mut4). One survivor is caught
by a new directed testbench, one is shown equivalent by a proof, two by reading the RTL, and one
changes only how long a fill waits.

======  ==========  ===================================================  ===========================
mutant  draw        place                                                outcome
======  ==========  ===================================================  ===========================
4       all         ime_reorder_buffer.sv:540, check flag of slots 0-7   caught by early_return
32      all         ime_meta_cache.sv:352, MAC cache direct fill         equivalent, proved
90      control     ime_meta_cache.sv:1214, MAC fill slot 1 parked flag  equivalent under the
                                                                         interface rules, argued
95      control     ime_lookup.sv:763, pin-wait flag at read insertion   equivalent, argued
98      control     ime_meta_cache.sv:503, MAC port patience             delay only, argued
======  ==========  ===================================================  ===========================

Mutant 4
--------

The mutant keeps the reorder buffer's ``chk_pending`` flag of slots 0 to 7 when the slot is
allocated again. The flag is set when an arrival starts the tag check and cleared by the result.
When the head is released one cycle ahead of its result, the result is not written back to the
slot, so the slot is freed with the flag still set and only the next allocation clears it. A probe
bound into the locked bench on the design counted 70 to 230 such releases in each of the release,
workload, hazard and miss runs, and every one left the flag set.

A stale flag matters only to the late check, which a parked head with its mask entry written
starts when no check is pending. A read needs the late check when its data comes back before its
expected hash is written, which the scheduler's shortest stated return of 24 cycles almost never
allows. The short run returns in 1 to 23 cycles, and there the probe saw three late checks that a
stale flag would have blocked, all on slots above 7. The mutant then holds the head for good.

The new directed testbench ``ime_early_return_tb`` reads sixteen lines that share one counter line
and one tag line. Each round reads once on each of the 51 read slots with returns of exactly 24
cycles, which releases slots ahead of their results, and then once on each slot with returns of 1
to 4 cycles, so that reads of the second pass park before their expected hash is written and are
checked late. On the mutant the head never releases:

.. code-block:: text

   two lanes: BENCH FAIL: cycle 6552: no progress for 2000 cycles: 0 requests queued, 51 reads outstanding
   one lane:  BENCH FAIL: cycle 7020: no progress for 2000 cycles: 0 requests queued, 51 reads outstanding

Mutant 32
---------

The mutant drops ``!rq_busy[0]`` from the MAC cache's direct-fill condition. Every port user that
books the read-modify-write register k cycles ahead books the data port at k + 1 in the same cycle
(fill copy, direct fill and tag update at 1 and 2, an increment at 4 and 5), and both vectors
shift together, so ``rq_busy[0]`` always comes with ``dp_busy[1]``, which the condition already
tests. A scratch proof of ``!(rq_busy[0] && !dp_busy[1])`` on ``ime_meta_cache`` alone, for both
kinds, passed with abc pdr in a few seconds. The proof left every clock gate output and every SRAM
read as a free input, which only widens the behaviour. The same setup returned a failure for the
false property ``!(rq_busy[0] && !dp_busy[2])``. The proof is not a project check and was not
committed.

Mutant 90
---------

The mutant never sets ``parked_q`` of the MAC cache's fill slot 1. That flag is read only in the
slot's wait state, to keep a parked line from also being taken directly, and it is cleared when
the slot takes a miss. A parked line of slot 1 can only be the answer to slot 1's own command,
because no two reads in flight carry one ID and the scheduler is reset with the block. The slot
enters its wait state in the cycle after the command is queued, and the line parks at least four
cycles after the command leaves the east port. In its wait state the slot moves to the copy on the
parked signal itself, which the mutant leaves alone, so the flag is only ever set after the last
cycle that reads it. A scheduler that answers an ID with no read outstanding breaks the interface
specification (section East port), so no directed test was written.

Mutant 95
---------

This is mutant 95 of the third run again, now at line 763. It clears the lookup's pin-wait flag
when a read is inserted. The flag is read only in the wait-for-fill state, and the only way into
that state writes it, so the cleared value is never used. No proof was run.

Mutant 98
---------

The mutant stops a MAC fill slot that waits for its victim tag read from counting towards the
port patience, so lookups that probe in every cycle can keep the tag port booked while the slot
waits. Lookups probe in every cycle only when they miss the counter cache during a flush, or when
a drain's pin is refused. Neither can last: for each dirty line of the counter cache's own flush, that cache's patience
holds every probe after seven cycles until its tag and data reads start (a launch needs both
caches ready), fills
start again once that flush ends and the jobs then wait for them, and refused pins clear as the
tag updates retire on the data port. The victim tag read is therefore only delayed. The flush
testbench, built to keep lookups probing through a flush, passed on the mutant at two lanes. We
found no bound in the specification that this delay could break, so no test was written.

Results
-------

``make directed`` on the design (commit 86354fc) and on each scratch mutant:

=========  =====================  ====================  ======================  =====================
RTL        flush_traffic, 1 lane  early_return, 1 lane  flush_traffic, 2 lanes  early_return, 2 lanes
=========  =====================  ====================  ======================  =====================
design     pass                   pass                  pass                    pass
mutant 4   pass                   fail                  pass                    fail
mutant 32  not run                not run               pass                    pass
mutant 90  not run                not run               pass                    pass
mutant 95  not run                not run               not run                 not run
mutant 98  not run                not run               pass                    not run
=========  =====================  ====================  ======================  =====================

On the design, early_return checks its 306 reads in 8,594 cycles at one lane and 7,804 at two.
The runs of mutants 95 and 98 that are marked not run were stopped for time. For the equivalent
mutants a pass was expected and shows only that the scratch copies build and run.

The early-return testbench then joined the sign-off configurations as an extra bench, which the
mutant check runs with the locked bench. Run top2-mutants5 (``signoff run
signoff/iowaite_ime_2lane.toml --only mutants,coverage -j 4`` on commit f523556, 18 minutes) catches
mutant 4 there: 29 of 30 of the whole draw and 17 of 20 of the control draw, with 32, 90, 95 and
98 surviving as above. Coverage passes (lines 99.1%, branches 97.2%). Mutants 90, 95 and 98 rest on the arguments above and
not on a proof, and mutant 98 changes timing at the ports, which only a bound on fill latency
could catch.

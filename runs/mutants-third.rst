Third mutant run
================

Sign-off's mutant check
(``signoff run signoff/iowaite_ime.toml --only lock,design,bench,mutants,coverage -j 4``) on the
frozen RTL of commit 6afa6fe, first with the bench as it stood at commit b6995b7 (run mutants3a)
and then with the bench of commit 8d61a21 (run mutants3). Both runs pass both bars, and the
draw is the same as in the second run (mutants 3, 94 and 98 again proved equivalent and
replaced).

=============  ==============  ==============  ==============  ==============
draw           second run      mutants3a       mutants3        bar
=============  ==============  ==============  ==============  ==============
all modules    28 of 30        28 of 30        28 of 30        26 of 30
control logic  18 of 20        18 of 20        19 of 20        14 of 20
=============  ==============  ==============  ==============  ==============

Coverage stays at 99.1% of lines and 97.8% of branches. The ten bench runs pass and took 12.0 s
together in mutants3 (11.8 s in mutants3a), the hazard run 2.3 s of it (1.1 s before). The
mutant check took 880 s on four threads.

Mutant 92
---------

Mutant 92 (ime_write_buffer.sv:1488, a constant bit in the allocation branch of ``l_state``)
sets write line 3 to draining instead of busy when it is allocated, until its beats are written.
A second write of the same line and key then misses the line and takes a new one, so the two
leave as two line writes. The interface specification left merging free, so no check could tell.

The interface specification now states when writes merge (section Ordering outcomes, Merging).
A write merges into the line of the write just before it, with the same address and key, when it
is accepted no later than the cycle of that write's last beat, and never once that write's
command has been accepted east. The hazard run's new sequence m6_merge_window holds the first
write's last beat until the second request has been offered, and checks the count of line writes
east, ERR_MERGE and the data read back. One pass puts such a pair on each of the 32 write lines in
turn while the commands are held east. Under mutant 92 the pair on line 3 fails:

.. code-block:: text

   BENCH FAIL: cycle 28720: write command to 0000020303 (counter 00000001) matches none of 1 pending writes
   BENCH FAIL: cycle 28838: write command to 0000020303 encrypted with counter 00000002, expected 00000001
   BENCH FAIL: cycle 29380: merge window, line 3: 2 line writes to 0000020303 east, expected 1

The first version of that pass (commit 07369e5) waited for its writes without a bound while the
commands were held. Under the mutant the extra line filled the buffer, and the run ended at the
watchdog instead of at the count. Sign-off counted that as caught, but the bench now waits a
bounded time before it releases the commands, so the count itself fails.

The review case M-6 now has an outcome in each direction and is checked both ways on
never-written lines. Merged, two halves or complementary strobes read back as data with no
failed merge read, and bytes 0 and 1 raise ERR_MERGE by one. Drained apart, every pattern raises
ERR_MERGE by two and reads back poisoned.

The hazard run also prints the window that it saw. With the drain idle, a second write that was
accepted 0 to 3 cycles after the first write's last beat still merged, and one accepted 4 to 7
cycles after did not, so the stated window is three cycles shorter than the one the RTL gives
there:

.. code-block:: text

   hazard: m6_merge_window, first write's last beat accepted N cycles after the second request: 0 1 2 3
   hazard: m6_merge_window, second write accepted N cycles after the first's last beat: 0:merged 1:merged 2:merged 3:merged 4:apart 5:apart 6:apart 7:apart

The count of line writes fails on mutant 92 above. The ERR_MERGE step and the check that the
bench really accepted the second write inside the window were seen to fail on a scratch copy of
the bench (not committed), which expected three failed merge reads where two occur, two line
writes where three occur, and sent one pair without holding the last beat:

.. code-block:: text

   BENCH FAIL: cycle 24993: merge window hold 3: bench accepted write 1 38 cycles after the last beat before it
   BENCH FAIL: cycle 29690: merge window M-6 pattern 0 apart: ERR_MERGE rose by 2, expected 3
   BENCH FAIL: cycle 35374: merge window key between: 3 line writes to 0000020086 east, expected 2

Survivors
---------

Three mutants survive. Sign-off's proof did not decide any of them within its minute, so none is
proved equivalent. We argue by reading the RTL that no port can show them, and no test was
written for them.

- 2 inverts an address bit of the reorder buffer's slot view in its entries 52 to 63. Those
  entries only keep the array read in range. The head stays between 0 and 50, and an arrival
  above slot 50 is masked before its state is used, so the entries are never read.
- 8 clocks the tag-update queue's gate on the falling edge. Each entry is then written half a
  cycle early with the same data and index, and nothing reads it before the count that covers it
  changes at the next rising edge. In zero-delay simulation no output can differ.
- 95 clears the lookup's pin-wait flag when a read is inserted. The flag is read only in the
  wait-for-fill state, and every entry into that state writes it, so the cleared value is never
  used.

Only the RTL checks were run (lock, design, bench, mutants and coverage). The lock check had
nothing to compare in this work, and the new sequence has not run on the netlists.

Write-after-read hold
---------------------

Once the write-after-read hold moved to the drain (RTL 1d66124, run record "Line rate at one
lane"), the check left mutant 1 of the all-modules draw alive. It inverts bit 1 of the index at
which the hold branch of ``l_war`` reads (ime_write_buffer.sv:1576), so one write line K takes
the read set of line K ^ 2 at the next clock of the sets, usually an empty one, and drains ahead
of the older read. Before, the hazard run held a write behind a waiting read only in its read
between two writes at the held command port, where the second write takes line 1.

The hazard run's new sequence m1_every_line holds the commands east and, for each write line K in
turn, takes in a write of A, a read of A that waits in the lookup table for that write's line, and
a second write of A on line K. Writes to other lines fill the lines below K, and for K = 0 a write
to a saturated line holds line 0 until it is refused. One more write follows, so the read sets are
clocked while the read still waits. The read must return the first write's data unpoisoned, and
the second write's data is read back after the release. Run war1 built the bench of commit
708886c on a scratch copy of the RTL whose hold branch reads line K ^ 2 for a K given by a
plusarg, and the hazard run failed for each K from 0 to 31 on the read of round K:

.. code-block:: text

   K=0:  BENCH FAIL: cycle 48280: read of 0000020620 id 361: poison 1, expected READ_DATA
   K=17: BENCH FAIL: cycle 53515: read of 0000020631 id 43e: poison 1, expected READ_DATA
   K=31: BENCH FAIL: cycle 59948: read of 000002063f id 5cd: poison 1, expected READ_DATA

For K = 1 the earlier read between two writes fails first (cycle 17660). On the real RTL the
hazard run passes in 65,388 cycles.

Sign-off's check on the bench of commit 708886c
(``signoff run signoff/iowaite_ime.toml --only design,bench,mutants -j 4``, run mutants3b) then
caught mutant 1 in ``+test=hazard``. Both bars pass, and only mutants 2, 8 and 95 of the list
above survive (3, 94 and 98 proved equivalent again). The ten bench runs took 12.6 s together,
the hazard run 2.1 s of it, and the mutant check 710 s on four threads. Coverage, the lock check
and the netlist runs were not part of this run.

=============  ==============  ==============  ==============
draw           mutants3        mutants3b       bar
=============  ==============  ==============  ==============
all modules    28 of 30        28 of 30        26 of 30
control logic  19 of 20        19 of 20        14 of 20
=============  ==============  ==============  ==============

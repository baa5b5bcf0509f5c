Second mutant run
=================

Sign-off's mutant check (``signoff run --only design,bench,mutants``) on the RTL of commit 6afa6fe
with the bench of commit 7440b4c, run in the build folder of that work (``mut``). Both bars pass,
with more margin than in the first run:

=============  ==============  ==============  ====================
draw           first run       this run        bar
=============  ==============  ==============  ====================
all modules    26 of 30        28 of 30        26 of 30
control logic  14 of 20        18 of 20        14 of 20
=============  ==============  ==============  ====================

Three mutants were replaced as proved equivalent (3, 94 and 98). The draw moved by one number
between the runs, since the RTL changed, so mutant 2 is new.

Five of the eight survivors of the first run are now caught by named bench sequences:

========  ===========================================  ======================================
mutant    change                                       caught by
========  ===========================================  ======================================
13        STATUS read decode, '~reg_write' stuck at 1  ``+test=reset``, abort_kept
26        counter-cache s1_line bit 19 stuck at 0      ``+test=miss``, address_walk
29        write-buffer line gate enable inverted       ``+test=miss``
104       newest-match term stuck at 0                 ``+test=short``, m4_full_buffer
110       'res_line == i' inverted in line_free_vec    ``+test=miss``, refused_lines
========  ===========================================  ======================================

Four mutants survive. None of them can change an output that the ports show, as far as we can
tell by reading the RTL, so they stay listed here rather than answered by a test:

- 2 inverts an address bit of the reorder buffer's slot view in its entries 52 to 63. Those
  entries only keep the array read in range. The head pointer stays between 0 and 50, and
  arrivals above slot 50 are masked, so the entries are never read.
- 8 clocks the tag-update queue's gate on the falling edge. Each entry is then written half a
  cycle early with the same data and index, and nothing reads it before the count that covers
  it changes at the next rising edge. In zero-delay simulation no output can differ.
- 92 shows line 3 as draining instead of busy from its allocation until its beats are written.
  A second write to the same address then takes a new line instead of merging. The interface
  specification leaves merging free, so no check against the specification can tell.
- 95 clears the lookup's pin-wait flag when a read is inserted. The flag is read only in the
  wait-for-fill state, and every entry into that state writes it, so the cleared value is never
  used.

The bench's ten runs took 10.2 s together in that work. The load30 run was later changed to offer
30% of the one-lane rate. The landing checks on a clean clone of commit 3040380 (run ci4) ran the
mutant check again with that bench, in 397 s, and got the same verdicts and the same four
survivors.

Lookup table path and probe port starvation
===========================================

Two misses of the two-lane grade's first full pass were traced to the lookup and the metadata
caches. Both fixes are in the RTL at both sizes (run lookup1, commits f50a679, 501ac1c, de2c7bb
and c25fe48).

Table state path
----------------

The top's sign-off setup report at func SS (run top2-signoff3) ended three paths in the lookup
table's entry state::

  Startpoint: u_lookup.st_index[5][0]$_DFF_P_
  Endpoint: u_lookup.e_state[2][0]$_SDFFE_PP0P_
    0.3267 ^ u_lookup.u_stage_cg.u_icg/GCLK (ICGx8DC_ASAP7_75t_SL)
    0.3733 ^ u_lookup.st_index[5][0]$_DFF_P_/CLK (SDFHx4_ASAP7_75t_SL)
    1.0374   data arrival time
   -0.0323   slack (VIOLATED)

The stage-5 index of a finished lookup selected the job's kind and slot from the table. A
drain's result then went to the write buffer, which subtracted the context base from the slot,
read the context's line and compared it with each line to free it. The freed line came back as
``line_free_vec``, and every table entry waiting for that line (or refused a pin) selected its
bit to wake up. So two table reads, the context table, a line compare and a 32-way select sat
behind one flop, and that flop was clocked through the stage gate, 54 ps after the capturing
flops.

A job's kind and slot never change between its launch and its result, so we now register them
at stage 4, on the ungated clock with stage 4 as load enable, and the result starts from those
registers. An assertion compares them with the table whenever stage 5 is valid. Nothing changes
at the ports or in any cycle.

The synthesized netlists were timed at SS with ideal clocks and no wire (before any repair):

===================================  ========================  ========================
Path into ``u_lookup.e_state``       15f21e8 (before)          c25fe48
===================================  ========================  ========================
from ``st_index[5]``                 +49.8 ps, 21 cells        +311.5 ps, 10 cells
from the new ``s5_slot``             none                      +56.2 ps, 18 cells
from ``cand`` (launch decision)      -53.7 ps, 21 cells        +17.6 ps, 20 cells
from ``u_reorder_buffer.head``       -18.1 ps, 25 cells        -21.3 ps, 19 cells
cells, flops                         74,398, 12,716            73,658, 12,728
===================================  ========================  ========================

The old path had +49.8 ps here and -32.3 ps in the routed layout, about 82 ps less, of which
54 ps was the late launch clock. The new worst path through the drain result starts from an
ungated flop and has +56.2 ps here, so we expect it to meet timing in the layout, but no layout
has been run on this RTL. Two other paths into the entry state remain under or near zero before
repair. They carry the launch decision, which depends on both caches' port bookings, and they
were repaired in the frozen layout. They are the next candidates if the layout shows them.

Probe port starvation
---------------------

A probe books the tag port one cycle ahead and the data port three cycles ahead (five for an
increment). Victim tag reads, write-back reads and fill copies are chosen only among the cycles
that no probe has booked. A job that misses while no fill of that cache is active probes again
six cycles later, so six such jobs can probe in every cycle and keep every port booked. During a
flush no miss starts a fill, so every miss is such a job, and the flush itself needs victim tag
reads and write-back reads.

The directed testbench ``ime_flush_traffic_tb`` (``make directed``, beside the locked bench)
leaves 48 dirty metadata lines in both caches, starts a flush and then offers 16 reads and 8
writes that all miss. On the old arbitration the lookup probed in 19,148 of 19,276 cycles while
the counter cache's flush waited in its write-back read and the tag cache's in its victim tag
read::

  diag 26000: ctr walker 4 mac walker 2, launches 19148 of 19276 walker cycles
  BENCH FAIL: cycle 26861: no progress for 20000 cycles: 16 requests queued, 16 reads outstanding

Each cache now counts the cycles in which a victim tag read, a write-back read or a fill copy
waited for a booked port. After seven such cycles it holds new probes until the waiting
operation starts, which takes at most five cycles once the bookings have run out. A wait for
the line buffer or the scheduler does not count, so the hold never waits on the lookup.

=================================  ==========================  ==========================
Check                              old arbitration             port patience (c25fe48)
=================================  ==========================  ==========================
``make directed``, one lane        no progress, cycle 26,635   pass, 13,813 cycles
``make directed``, two lanes       no progress, cycle 26,861   pass, 13,418 cycles
bench, two lanes                   5.17 cycles a line          pass, 5.17 cycles a line
bench, one lane                    9.99 cycles a line          pass, 9.99 cycles a line
=================================  ==========================  ==========================

The old columns of the bench are the figures of runs line-rate3 and rtl2. The fault
``tl9_probe_port_no_patience`` restores the old arbitration and is listed in both sign-off
configurations, judged by ``make directed`` at that configuration's size, because sign-off's
bench check does not run an extra bench. The directed testbench also passes at seeds 2 and 3.

The case of run line-rate3 (drains refused a pin while their counter line misses, with a
prefetch of three lines at every demand miss) is the same starvation, but it is not reproduced
by any test here, since that prefetch is not built.

Checks run
----------

All on commit c25fe48 unless stated:

==========================================  ==============================================
Check                                       Result
==========================================  ==============================================
lint, one and two lanes                     the same 30 warnings as on 15f21e8
sign-off bench check, two lanes             14 of 14 items pass, 5.17 cycles a line
sign-off bench check, one lane              14 of 14 items pass, 9.99 cycles a line
``make directed``                           pass at both sizes
``make unit``                               every bench passes but the locked smoke bench,
                                            which is known to fail
synthesis of the top (two lanes)            73,658 cells, 12,728 flops
equivalence, synthesized netlist to RTL     equivalent, the proof's certificate accepted
==========================================  ==============================================

The equivalence run took the two-lane recipe's settings (the lane as a box with its SS view,
LVT and SLVT cells, scan_en held at 0). Not run on this RTL: the layout and everything in
sign-off that needs it, the gate-level, mutant and coverage checks, and the faults check as
sign-off runs it (the new fault's command was run by hand in a patched copy).

Layouts of the lookup hold and the flush wait
=============================================

The lookup hold (commit 06df47f, review row P-2) and the flush that waits only for the write lines
in use when it starts (commit 564cacc) changed the RTL of both sizes, so the lane, the two-lane top
and the one-lane block were laid out again, all at four threads. The first layouts missed setup at
the top by 43 ps. Tree, routing and ECO changes did not help, and a shorter path into the lookup's
launch gate and the MAC cache's tag update (commit a78aed9) brought the miss to 27.5 ps. That RTL
is the one laid out and signed off at the end of this record.

First layouts (runs lane11, one-route11, top2-route11)
-------------------------------------------------------

The lane's RTL did not change. Its layout lane11 closed at +32.3 ps setup (SS) and +9.9 ps hold
(FF) after its ECO, and its whole sign-off, run lane-signoff11, gave **SIGNOFF PASS**. The lane has
not changed since, so lane11 is the lane of every top layout below.

The one-lane block (one-route11) closed at +10.1 ps setup and +5.4 ps hold after its ECO. Its whole
sign-off (run one-signoff11, ``make signoff THREADS=4 SIGNOFF_JOBS=4 SIGNOFF_FLAGS=--record``) read
SIGNOFF FAIL on the faults check alone: setup +12.8 ps (func SS, +84.3 ps shift), hold +4.5 ps at
FF, 9.97 cycles a line, 143.3 mW, IR 1.94%, no DRC violation, 98.5% lines and 96.9% branches, and
28 of 31 planted faults caught. The own checks passed (utilization 63.86%, clock gating 94.81%,
SLVT 16.64%).

The top (top2-route11) missed setup at every stage after the tree:

=====================================  ============
Stage (flow, func SS)                  top2-route11
=====================================  ============
clock tree                             -56.9 ps
global route, before its repair        -301.5 ps
global route, after its repair         -80.3 ps
detailed route                         -47.5 ps
ECO                                    -41.9 ps
ECO, shift mode                        +40.2 ps
hold after the ECO, FF                 +10.0 ps
=====================================  ============

Its whole sign-off (run top2-signoff11) failed on three checks::

  OPEN  slack    setup/func/SS -43.0 ps, worst u_reorder_buffer.head[0] to u_lookup.e_state[7][1]
  FAIL  clocks   port_skew/func/SS/core_clk: 0.039072 ns (at most 0.03545),
                 u_request.rq_wr$_SDFFE_PP0P_/CLK at 0.3999, mean 0.3608; 2 of 1583 port registers over
  FAIL  faults   m9_no_fill_protection, lr2_beat_queue_next_only, lr4_beat_queue_scan_four

Everything else passed, DRC, LVS, IR (1.98%), power (190.4 mW), gate simulation and the mutants
(28 of 30, 18 of 20) included.

Setup at the top
----------------

The 161 ends that missed fell into a few families. Counted on the sign-off timing of
top2-signoff11:

=======================================================  ====  ========
From, to                                                 Ends  Worst
=======================================================  ====  ========
reorder buffer head, lookup table                        16    -43.0 ps
reorder buffer head, MAC cache (data SRAM addresses)     14    -42.2 ps
reorder buffer head, write buffer                        10    -37.0 ps
counter cache fill slots, lookup (launch gate, credits)  6     -33.7 ps
lookup table state, lookup launch gate                   7     -31.1 ps
counter cache fill slots, scheduler command queue        38    -30.6 ps
MAC unit input, MAC unit sum                             30    -29.0 ps
write buffer merge beat, write buffer data SRAM          5     -26.2 ps
request register, write buffer intake match              17    -24.5 ps
18 other ends in 8 families                              18    -21.9 ps
=======================================================  ====  ========

A synthesis of the top with its units kept as modules showed where the first families run. The
reorder buffer's release start (a 64-way choice of the head's state, about 480 ps by itself in
synthesis) blocks the write buffer's data port, whose grant of a fill copy decided in the same cycle
whether the MAC cache's tag update could start. The update's start sets the MAC data SRAM's address
and, through the freed write line, wakes lookup jobs. The lookup hold's ``launch_allow`` took the
caches' acceptance of the held probe and a round-robin choice over the table's state, then an
address compare, 24 gates in synthesis.

Three tries on the layout gained nothing, and are not committed:

=========================================  =================================================
Try                                        Result
=========================================  =================================================
lower area price for repairs from the tree global route -90.2 ps, route -76.0 ps
clock leaves routed on M4 to M7            global route -188.4 ps before its repair, -84.3 after,
                                           route -82.3 ps
ECO: early-capture clock buffers           136 of 139 failing captures lie within 10 ps of the
                                           mean (353 ps), so none can move
ECO: late-launch moves                     25 failing launches, none movable
ECO: lower area price alone                -41.6 ps
repair_clock_tree on the routed top        its round was undone (-59.2 ps)
=========================================  =================================================

Commit a78aed9 therefore shortens the RTL. The MAC cache starts a tag update ahead of a fill copy,
so the update no longer waits for the write buffer's late grant, and the lookup chooses a hold from
the jobs' state of the cycle before, ends it the cycle after its probe goes, and takes the held
set from a table of address matches beside the choice. The rest of the block is as before.

==============================  ============  ============
Stage (flow, func SS)           top2-route11  top2-route12
==============================  ============  ============
clock tree                      -56.9 ps      -44.0 ps
global route, before repair     -301.5 ps     -353.0 ps
global route, after repair      -80.3 ps      -45.7 ps
detailed route                  -47.5 ps      -27.6 ps
ECO                             -41.9 ps      -27.5 ps
ECO, shift mode                 +40.2 ps      +22.6 ps
hold after the ECO, FF          +10.0 ps      +9.7 ps
one-lane block after its ECO    +10.1 ps      +13.7 ps
==============================  ============  ============

The families of the reorder buffer's head and of ``launch_allow`` left the list. The worst end of
top2-route12 runs from the write buffer's drain queue pointer to a line state (``dq_rd`` to
``l_state[4]``, 26 gates), captured 29 ps before the tree's mean, next to the MAC cache's fill data
from the write buffer's SRAM. The miss stays listed.

Port skew and the faults
------------------------

Two port registers sat alone behind a slow leaf buffer (BUFx4 or BUFx8), u_request.rq_wr 39.1 ps
after the mean. The top's ECO now gives such a leaf the size that brings its registers nearest the
mean (BUFx6f, 11 ps earlier, commit 8f4c447), where the leaf clocks nothing else. On top2-route12
no port register was over the limit, so the step changed nothing there.

With the lookup hold two fills of one set no longer evict each other for good, and the locked
bench's miss run passed with fault m9_no_fill_protection planted. The new testbench
``ime_fill_protect_tb`` times the jobs that wait for fills of a pinned set against 250 cycles; the
clean RTL waited at most 184 cycles at one lane and 185 at two, and with the fault 571 and 561.
Faults lr2_beat_queue_next_only and lr4_beat_queue_scan_four stopped the workload run at two lanes
but no longer the hazard run, and their entries now name the workload run. Both changes are in
commit f3e2714.

A weakness of ``ime_fill_protect_tb``: with eight or more extra cycles on the counter fetch of one
of its jobs, the clean RTL also fails it (about 430 cycles), because another job's lookup hold can
outlast the 32 cycles for which a filled way is kept. That agrees with the specification's Forward
progress section, which bounds the wait but not by the protection time, so the testbench's limit
holds only for the returns it uses.

Function of the final RTL
-------------------------

``make directed`` on commit a78aed9 (run rtl12) passes every testbench but the two listed misses.
``ime_fill_wake_tb`` fails at both sizes: at one lane 8 checks, 17 of 8,535 fill waits begun
after their fill completed, the longest 51 cycles (136 on the earlier RTL); at two lanes 13
checks, 29 of 7,894, the longest 151 (170). ``ime_cold_stream_tb`` fails at one lane with its one
lead check, as before (10.10 cycles a line against 11.50). ``ime_set_conflict_tb``,
``ime_flush_steady_tb`` and ``ime_fill_protect_tb`` pass at both sizes.

``make line-rate LINE_RATE_JOBS=2`` (run line-rate7, about 15 minutes) measured the two-lane rate
over seeds 1 to 80 again, and the tables ``runs/line-rate-*.csv`` now hold it:

==========================  ======================  ======================
Workload, 80 seeds          line-rate6 (564cacc)    line-rate7 (a78aed9)
==========================  ======================  ======================
a, mean and worst           5.013, 5.120 (seed 24)  5.011, 5.058 (seed 56)
b, mean and worst           5.040, 5.088 (seed 10)  5.039, 5.105 (seed 52)
locked bench, mean, worst   5.009, 5.05 (seed 16)   5.009, 5.10 (seed 66)
==========================  ======================  ======================

The means did not move, and the worst seeds moved about: a tag update ahead of a fill copy and a
hold that starts and ends a cycle later change which lane slots are lost, not how many. A chip
should budget 5.11 cycles a line, 17.7 GB/s at 1.41 GHz. Sign-off's worst-of goal now reads the
locked bench's workload at seeds 1, 3 and 66.

The one-lane rate over 80 seeds (run line-rate-one1)
------------------------------------------------------

The one-lane block's whole sign-off on one-route12 (run one-signoff12) read 10.01 cycles a line in
the workload run at seed 1, against its goal of 10.0; run one-signoff11 had read 9.97 and release
1.0 9.99. ``scripts/line_rate_seeds.sh -w locked -j 3 1 1 80`` measured the locked bench's workload
run at one lane over seeds 1 to 80, on the RTL of a78aed9 and, for comparison, on that of 31d36e7,
the last commit before the lookup hold (tables ``runs/line-rate-one.csv`` and
``runs/line-rate-one-31d36e7.csv``, generated by the script; every run passed):

======================  ======  =====  ================  ===========
RTL, seeds 1 to 80      Mean    Best   Worst (seed)      Above 10.0
======================  ======  =====  ================  ===========
31d36e7                 9.994   9.91   10.03 (12)        19
a78aed9                 10.001  9.96   10.06 (78)        30
======================  ======  =====  ================  ===========

Short runs of 8 seeds on the commits between gave means of 10.002 at 06df47f (the lookup hold) and
at 564cacc and f3e2714, and 10.010 at a78aed9. The one lane already missed its goal at some seeds
before the lookup hold, and seed 1 lay just under it; the hold and the registered hold choice of
a78aed9 lose a few more slots. The miss is listed in ``signoff/pending`` as
``iowaite_ime:goals:bench_line_cycles``.

Sign-off of the final layouts
-----------------------------

Runs top2-signoff12 and one-signoff12 on layouts top2-route12 and one-route12 filled the disk
during their faults checks: 4 of 34 faults at the top and 15 of 30 at one lane could not copy the
project ("No space left on device"), so neither run judged its faults. Old build folders were
removed and the runs were made again on the same layouts, with the pending list of commit 95c414b
(run 13). The top's levels check of top2-signoff12 failed because the lane's run lane-signoff11
predated the RTL of its bench, so the lane's whole sign-off was run again on lane11 as well.

``signoff run signoff/ime_aes_lane.toml -j 3 --record`` (run lane-signoff13)::

  SIGNOFF PASS ime_aes_lane: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

Setup +38.0 ps (func SS), hold +9.4 ps (FF), clock skew 25.2 ps, port registers 19.2 ps from the
mean, IR 0.29%, 29.1 mW, 100% lines and branches, mutants 30 of 30 and 19 of 20.

``signoff run signoff/iowaite_ime_2lane.toml -j 4 --record`` (run top2-signoff13), excerpt::

  OPEN  slack        41 of 42 items passed, 1170 s
          fail setup/func/SS: -0.016111 ns (at least 0), u_write_buffer.dq_rd[0]$_SDFFE_PP0P_/QN to
          u_write_buffer.l_state[0][0]$_SDFFE_PP0P_/D; 67 of 30078 endpoints miss, by 0.4033 ns in all
  FAIL  levels       0 of 1 items passed, 0 s
          fail ime_aes_lane: build/signoff/lane-signoff11/report.json says PASS, but changed since:
          rtl/ime_lookup.sv, rtl/ime_meta_cache.sv
  OPEN  goals        2 of 4 items passed, 0 s
          fail bench_line_cycles: 5.05 (at most 5)
          fail bench_max_line_cycles: 5.1 (at most 5)
  OPEN  faults       33 of 34 items passed, 2085 s
          fail tl9_probe_port_no_patience: the command exited with 0 and did not print
          'DIRECTED flush_traffic_lanes2 FAIL'
  SIGNOFF FAIL iowaite_ime_2lane (not signed off): 26 passed; failed: levels; open: slack, goals,
  faults; not applicable: frozen, antenna, rebuilt, record

After lane-signoff13, ``signoff run signoff/iowaite_ime_2lane.toml --only levels`` (run
top2-levels13) reads ``PASS  levels  1 of 1 items passed``. Its other figures: shift setup +17.4 ps,
hold +6.7 ps at FF in both modes, port registers 31.2 ps from the mean, clock-pin slew 51.1 ps,
IR 1.98%, 191.4 mW (an estimate, with the SRAMs from their typical views), DRC clean with 109,324
markers of rules that stock blocks break, 99.2% lines and 97.4% branches, mutants 28 of 30 and 18
of 20, 78,917 synthesized cells and 13,467 flops.

The setup miss, counted on this run's timing at func SS:

=========================================================  ====  ========
From, to                                                   Ends  Worst
=========================================================  ====  ========
write buffer drain-queue pointer, write buffer line state  30    -16.1 ps
write buffer drain-queue pointer, write line lookup marks  18    -14.9 ps
MAC unit input, MAC unit sum                               2     -10.4 ps
counter cache tag SRAM, fill-state clock gates             4     -8.6 ps
counter cache tag SRAM, prefetch ways                      9     -7.3 ps
write buffer data SRAM ports (three families)              3     -4.4 ps
write buffer drain-queue pointer, drain fail flag          1     -1.1 ps
=========================================================  ====  ========

With lane-signoff13 in place the top's whole sign-off was run once more on the same layouts,
``signoff run signoff/iowaite_ime_2lane.toml -j 3 --record`` (run top2-signoff14, 2 h 22 min)::

  OPEN  slack        41 of 42 items passed
  PASS  levels       1 of 1 items passed, 0 s
  OPEN  goals        2 of 4 items passed, 0 s
  OPEN  faults       33 of 34 items passed, 2505 s
  SIGNOFF OPEN iowaite_ime_2lane (not signed off): 27 passed; open: slack, goals, faults; not
  applicable: frozen, antenna, rebuilt, record

Its figures equal those of top2-signoff13 but power, 191.2 mW against 191.4 mW.

``make THREADS=4 SIGNOFF_JOBS=4 SIGNOFF_FLAGS=--record signoff`` (run one-signoff13), excerpt::

  OPEN  goals        2 of 3 items passed, 0 s
          fail bench_line_cycles: 10.01 (at most 10)
  OPEN  faults       29 of 30 items passed, 1632 s
          fail tl9_probe_port_no_patience: the command exited with 0 and did not print
          'DIRECTED flush_traffic_lanes1 FAIL'
  SIGNOFF OPEN iowaite_ime (not signed off): 27 passed; open: goals, faults; not applicable: frozen,
  antenna, rebuilt, levels, record
  CHECK clock-tree FAIL 344.4/66.8 380/60

Setup +20.0 ps (func SS, +28.3 ps shift), hold +3.6 ps at FF, 142.6 mW, IR 1.94%, DRC clean with
81,631 markers of rules that stock blocks break, 98.5% lines and 97.0% branches, mutants 27 of 30
and 18 of 20. Of the project's own checks, the clock tree misses skew at SS (66.8 ps against 60;
the flops alone span 58.6 ps and the latest sink is the MAC cache's tag SRAM) and one port
register is 38.8 ps from the mean against the check's 35.5, both listed as ``clock-tree``;
utilization (63.70%), clock gating (94.76%), SLVT (14.42%), scan shift and reset X pass.

Surviving mutants
-----------------

The mutant checks passed their bars, with these survivors:

======  =====  ===================================================================  ===================
Run     Draw   Mutant                                                               Seen before
======  =====  ===================================================================  ===================
both    all    ime_write_buffer.sv:1695, the value after ``l_state[i] <= L_BUSY``   yes (signoff runs)
               stuck at 0
one     all    ime_lookup.sv:897, ``same_set[i][hold_next]`` stuck at 1 (a new      no
               hold takes every entry as in its set for its first cycle)
one     all    ime_write_buffer.sv:242, ``ia_alloc`` inverted in the clock-gate     no
               enable of write line 29
top     all    ime_meta_cache.sv:602, the counter cache's ``victim_held`` never     no
               set (no probe hold while a victim choice waits)
both    ctrl   ime_meta_cache.sv:1313, MAC fill slot 1 parked flag                  yes (mutants-fourth)
both    ctrl   ime_meta_cache.sv:570, MAC port patience                             yes (mutants-fourth)
======  =====  ===================================================================  ===================

The three new survivors were planted by hand in scratch copies of the RTL, outside the repository,
and run through some of the directed testbenches (run mut13). The hold-set mutant, at one lane,
passed, before the check below was added, ``ime_set_conflict_tb``, ``ime_fill_protect_tb``, ``ime_flush_steady_tb``,
``ime_flush_amid_tb``, ``ime_late_fill_tb`` and ``ime_held_fill_tb``. The victim-hold mutant, at two
lanes, passed ``ime_set_conflict_tb``, ``ime_fill_protect_tb``, ``ime_flush_traffic_tb``,
``ime_flush_amid_tb``, ``ime_flush_steady_tb`` and ``ime_held_fill_tb``. The other directed
testbenches were not run on them. The write-line mutant, at one lane, fails ``ime_write_rate_tb``
("write command to 000010001f (counter 000001e7) matches none of 3 pending writes") and
``ime_flush_steady_tb`` ("write command to 0000100041 with no write pending there"); the rest of
that run was stopped. Sign-off's mutant check runs only the locked bench and the extra benches of
its configuration, which do not include these two.

By reading the RTL, the hold-set mutant makes a new hold keep every entry from launching, not only
those of its set, for the hold's first cycle. ``ime_set_conflict_tb`` now judges every entry that
the lookup keeps from launching: it must be held by a hold on its own set, unless it was inserted
the cycle before (commit 9f96981). On the RTL of main the check passes at both sizes (176,593 and
196,601 entry-cycles held back, none wrongly; 373,392 and 389,287 entry-cycles of other sets free
during a hold). With the mutant planted it fails at both sizes::

  BENCH FAIL: cycle 4176: lookup entry 0 (set 13) kept from launching by a hold on set 14 (hold  on, entry 1)

Sign-off's mutant check does not run this testbench, so the mutant still survives there.

The victim-hold mutant stands as a weakness of the tests. It removes the probe hold while a victim
choice of the counter cache waits, whose starvation the lookup hold of commit 06df47f now also
prevents, so a test would have to show a victim choice that waits without end while no job takes
the lookup hold; none was found or written in this run, and the mutant was not proved harmless.

Not run
-------

- No RTL change was made for the one-lane rate, the top's setup miss, the flat-timing path or the
  clock tree; these stay listed.
- The exploratory testbench of row ``probe-refused-pins`` was not run again.

Landing checks (run landing13)
------------------------------

``.ci/run`` on a clean clone of commit 95c414b, with an empty HOME and an empty build folder
(``make test``), passed in 43 min 27 s (real; 243 min of CPU). Both levels were laid out again at
four threads, and their final DEFs are the same files, byte for byte, as those of layouts lane11
and top2-route12 that the sign-off runs judged. The top's route gate passed with its setup miss
listed, and the top's floorplan check passed through its gate with the utilization item listed::

  floorplan-top2: utilization fails and is listed as pending
  CHECK floorplan-top2 PASS (14 of 15 items pass)

The commits after 95c414b change only documents, run records and the directed testbench
``ime_set_conflict_tb``, which ``make test`` does not run.

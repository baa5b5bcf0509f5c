==========================
iowaite-ime release notes
==========================

Main after release 2.0
======================

Main mends six faults at the block's ports that release 2.0 carries, at both sizes, and the top
and the one-lane block were laid out again from it at four threads (run records "Faults at the
ports" and "Layouts of the lookup hold and the flush wait"). These changes are not yet a release.

- CTRL.FLUSH and STATUS.flush_busy stay 1 until the scheduler has accepted every write-back of the
  flush. In release 2.0 they could fall with up to three write-backs still queued, and a core reset
  at that point lost them (review row P-1).
- A flush written while traffic runs ends, in a time that does not depend on that traffic. It
  waits for the write lines of the writes accepted before it was written to drain. Writes accepted
  during the flush do not delay it, and the metadata lines that they make dirty may stay dirty. In
  release 2.0 such a flush could stop the block (P-3), or wait for as long as writes kept coming
  (``ime_flush_steady_tb``).
- STATUS.idle returns after a partial write refused at a saturated counter (P-4).
- At two lanes a stream of full-line writes runs at 5.0 cycles a line (6.0 in release 2.0), and reads
  with returns spread over 24 to 90 cycles at 5.0 (5.27), from a hold register behind the east
  write-data register and a park skid in the write buffer (P-5, P-6). Both are built at two lanes
  only. One lane runs the write stream at 9.996 cycles a line and the spread returns at 10.0
  without them.
- The scan stitch of the top puts the 17 flops beyond its 19 chains of 700 behind the lane chains.
- The tree stage sizes the buffers that its moves overload, so the top's clock-pin slew is within
  its limit, and the ECO moves an SRAM clock up the tree when the macro launches a failing end.
- Requests whose counter and tag lines crowd one set of each metadata cache are answered, within
  the time they would take served one at a time. A job that keeps missing takes a lookup hold on
  its set (P-2, ``ime_set_conflict_tb``).
- A tag update takes the MAC cache's ports ahead of a fill copy, and the lookup hold is chosen and
  ended from registers. Both shorten the top's worst setup paths, and neither changes what is seen
  at the ports.

- A lookup miss counts toward the hold only when it starts a fill, so a job that waits for a slow
  return, a free fill slot or a refused pin takes no hold (P-7, ``ime_hold_wait_tb``). Several
  paths of the top were shortened without a change of function, and the outputs are gated by a
  copy of the synchronized reset of their own.

The two-lane line rate misses its goal by a little. Sign-off judges the workload run at seed 1
(4.98 cycles a line) and the worst of the runs at seeds 1, 3 and 33 (5.07 at seed 33). Over
seeds 1 to 80 of the locked workload the mean is 5.012 and the worst 5.07. The line-rate testbench
reaches 5.090 at worst over 80 seeds of the interface specification's workload (run line-rate15),
and 5.159 over 2,000 seeds of full-line reads and writes under two keys whose requests and write
beats share the front end's six places (run line-rate16), so a chip should budget 5.16 cycles a
line, 17.5 GB/s at 1.41 GHz.

At one lane the workload run reads 10.02 cycles a line at seed 1 against 10.0, and over seeds 1
to 80 a mean of 9.996 and at worst 10.05 (run line-rate15); the RTL before the lookup hold read a
mean of 9.994 and at worst 10.03. A figure at one seed moves by some hundredths with RTL changes
that do not change function, most likely because the benches draw random numbers in several
processes, whose order in simulation follows the design's structure.

Results on main (run record "The top's clock after routing, on the RTL of the port mends"): every
level was laid out again from the RTL of commit 3ef23d8 (layouts lane16, top2-route16 and
one-route16). The lane's whole sign-off passes (run lane-signoff16). The top's whole sign-off (run
top2-signoff16b) is open on two listed rows: 7 clock pins see up to 91.8 ps of slew at TT against
60, and the worst of the line-rate runs at seeds 1, 3 and 33 reads 5.07 cycles a line. Setup
(+17.9 ps at func SS), hold (+8.3 ps at FF), the port registers' skew (26.7 ps), DRC, LVS, IR
(1.98%), power, gate simulation, coverage, mutants and all 34 planted faults pass. Over both levels
flat timing and the views pass, and the clock reaches its latest sink at 389.4 ps against 380 with
62.5 ps of skew at SS (run checks2-16, listed). The one-lane block's whole sign-off (run
one-signoff16) is open on its line rate alone, with setup +38.4 ps and hold +5.0 ps, and its own
clock-tree check passes (36.3 ps of skew at SS).

Release 2.0
===========

Release 2.0 hands the two-lane grade of iowaite-ime to chip integration: the top
``iowaite_ime_2lane`` with the hardened AES lane ``ime_aes_lane`` placed twice, built to carry one
line every five cycles. It is built from commit beab582. The release runs were made from clean
clones of that commit on empty build folders, with ``make signoff-2lane THREADS=4
SIGNOFF_FLAGS=--record`` for the grade and ``make signoff THREADS=4 SIGNOFF_FLAGS=--record`` for
release 1.0's block (run record "Release runs of release 2.0"). The README's figures of the grade
and the integration notes' tables come from them.

Release 2.0 is **not signed off**. The lane is: its whole sign-off (run release2-lane) gives
SIGNOFF PASS, and sign-off's release bars pass on the same build (run release2-bars, 27 checks with
the record). The top's whole sign-off (run release2-top) gives SIGNOFF FAIL with 28 checks passing,
on one check, and one more open on listed items:

=========  ========  ===========================================================================
Check      Verdict   What
=========  ========  ===========================================================================
clocks     fail      clock-pin slew 100.0 ps at TT against 60 ps on 14 of 12,854 pins. The tree
                     stage moved late launch registers and two SRAM clock buffers of the MAC
                     cache up a level onto a net that a BUFx4 drives, and nothing sized that
                     buffer again.
faults     open      32 of 34 caught. ``tl7_two_fill_slots`` and ``lr3_release_behind_pad`` passed
                     every bench run with the faster fills, as the pending list said at the
                     release commit. Directed testbenches catch both since commit f5a182a,
                     and sign-off's faults check then passes 34 of 34 (run faults7).
others     pass      setup +10.9 ps at func SS, hold +4.4 ps at FF, line rate 4.95 cycles a line,
                     read release 6 cycles, die 53,807 um2, DRC, LVS, IR 1.98%, equivalence,
                     crossings, mutants (29 of 30, 17 of 20), coverage, gate simulation, levels
=========  ========  ===========================================================================

The project's own checks over both levels (run release2-checks) pass but for two. The clock tree
misses 380 ps and 60 ps at SS (395.1 ps latest and 81.7 ps skew, between the MAC cache's two data
macros) and the skew at TT (60.2 ps). The readback of the top's views finds its timing model 3.3
and 3.7 ps more optimistic than the top's own timing on two input hold paths at SS, against 3.0 ps.
Flat timing over both levels passes (+10.4 ps setup, +8.7 ps hold), and so do utilization
(63.41%), clock gating (96.01%), the SLVT share (16.67%), reset X, scan shift through all 32
chains, power (idle 8.5% and 30% load 35.6% of full load), the boundary timing of the lanes'
views (within 1.2 ps of flat) and both levels' floorplan checks.

Changes since the grade's first pass
------------------------------------

The closure's RTL changes were made for both sizes, each for a reason from a report, a review row
or a failing test (README, section RTL freeze):

- Wide clock-gate groups are split into gates of about 64 registers, so that each gate stands
  among its registers (review row TL-14).
- The lookup registers a job's kind and slot at stage 4, which took 408 ps of logic off the path
  that frees a write line (TL-8).
- A metadata cache holds new probes once a victim read, write-back read or fill copy has waited
  seven cycles for a booked port, which a flush with retrying misses needed to end (TL-9).
- The beat queue holds eight writes, and a metadata fill goes straight into its cache when its
  ports are free (TL-13). At two lanes a fill may also load one or both beats a cycle late from the
  arrival register (TL-16). The grade runs at 4.95 cycles a line at seed 1, against 5.17 at the
  grade's first pass.

The flow counts OCV once (the lanes' views carry it, and the top takes them at 1.0), keeps scan
chains off synchronizers' first stages, builds the top's tree with late gates and launch registers
moved up a level, drives a small gated group from its gate only when its registers stand near it,
and moves a late SRAM clock up the routed tree in the ECO when its macro launches a near-failing
end.

Contents
--------

The views are written by make from the final layouts and are not kept in the repository.

=============================  =====================================================  ==========================================
Item                           Top ``iowaite_ime_2lane``                              Lane ``ime_aes_lane``
=============================  =====================================================  ==========================================
Folder                         ``build/top2/views``                                   ``build/lane/views``
GDS                            both lanes merged in, SRAMs as empty cells             complete
Abstract LEF                   M1 to M7                                               M1 to M6
Netlist                        final, lanes as instances                              final
Liberty                        SS, TT and FF, functional mode, each written alone     SS, TT and FF, each written alone
SPEF                           SS, TT and FF                                          SS, TT and FF
SDC                            functional and scan shift                              functional and scan shift
Integration notes              outline, pins, clocks, port timing, IR, power, scan,   section The hardened lane
                               resets, line rate
=============================  =====================================================  ==========================================

The views' files are named ``iowaite_ime_2lane``, but the cell that they define is
``iowaite_ime``, as in release 1.0, so one chip library holds only one of the two releases.

Rebuilding
----------

From a clean checkout, with the tools of the README:

- ``make signoff-2lane`` builds the lane to GDS and views, then the top on those views, proves both
  netlists equal to the RTL, runs the lane's and the top's whole sign-off and then the project's own
  checks over both levels. ``SIGNOFF_FLAGS=--release`` adds sign-off's release bars.
- ``make signoff`` does the same for the one-lane block of release 1.0.
- ``python3 scripts/integration_figures.py --two-lane ...`` renews the tables of the integration
  notes from the build folder (the command is given in the notes).

The layout flow repeats exactly at its pinned thread count (``THREADS=4`` for the release runs).
CI's landing checks build the levels at eight threads, which gives another layout of the same RTL.

Known limits
------------

- The SRAM macros have typical-only timing views. Every path into or out of them, the macros'
  power and the IR drop rest on those views and are estimates (integration notes, section
  SRAM paths).
- The views' cell is named ``iowaite_ime`` at both sizes, so one chip library holds one release.
- Sign-off's DRC deck judges the rules that stock blocks pass; 102,863 markers of the others were
  not judged. The SRAM macros are black boxes to DRC and LVS.
- Mutants 32, 90, 95 and 98 of sign-off's draw survive at two lanes (run record "Fourth mutant
  run"): 32 is proved equivalent, the others are argued by reading, not proved.
- The line rate misses five cycles a line. Sign-off judged the workload run at seed 1 alone (4.95);
  the run at seed 3 reads 5.02, and over 80 seeds the mean is 5.007 and the worst 5.07, with 37
  seeds above 5.0.
- Fault catches by the no-progress watchdog alone (eight at two lanes) depend on timing, as
  the faults' record says.
- At one lane the late-fill path is built but left unused by its parameter, and synthesis keeps
  about 800 cells of it (98,501 cells, against 97,690 before the change).

Open items
----------

The pending list (``signoff/pending``) holds each with its figure:

- Clock-pin slew at the top (above), the clock tree over both levels at SS and TT, and two
  input hold paths of the top's timing model 0.3 and 0.7 ps past the readback's tolerance.
- Review row TL-11: a lookup job that enters its wait after its fill completed waits up to about
  100 cycles for another fill (latency only; directed testbench ``ime_fill_wake_tb`` fails).
- Review row TL-20: at one lane the prefetcher drops a first hit that arrives while it waits for a
  fill slot (latency only; ``ime_cold_stream_tb`` fails one of 108 checks at one lane).
- Review row TL-17: the cold stream misses its bar at one seed in 80.
- Review row U-1: the locked smoke bench drives its register requests at the clock edge and fails.
- Review row TL-10: the pipeline model checks three fills at once only at fixed timing.
- Chip-level timing with the block in place has not been run.

Release 1.0
===========

Since release 2.0 the one-lane block builds from the same main in a new outline of 173.232 um x
277.020 um, the 63% rule applied to the closure's RTL. Its whole sign-off on the release commit
(run release1-again) passed every check but the router's rule check, which the kernel ended for
memory while the top's sign-off ran beside it, so that run reads SIGNOFF FAIL. Run alone on the
same build, that check passes (run release1-routing). Its own checks pass. The block is therefore
not signed off again as one whole run in the new outline, and its release bars were not run there.
The text below is release 1.0's as it was signed off.

Release 1.0 hands iowaite-ime to chip integration as a hard macro. It is built from commit
0449ef1, whose whole sign-off run from a clean checkout (run signoff3, ``make signoff``) gives
SIGNOFF PASS, with the project's own checks passing on the same layout. Sign-off's release bars
(``signoff run signoff/iowaite_ime.toml --release``, run release1) passed on the same build: 30
checks, the record within 2% of run signoff3, and 25 of 25 planted faults caught. The figures in the README
and in the integration notes are those of run signoff3 and of the own checks that the same run
made.

Contents
--------

============================  ===================================================================
Item                          Where
============================  ===================================================================
GDS, abstract LEF, netlist    ``build/views``, written by ``make views`` (not kept in the
                              repository)
Timing models                 Liberty at SS, TT and FF, functional mode
Parasitics                    SPEF of the final layout at SS, TT and FF
Constraints                   SDC of the functional and the scan-shift mode
Power                         Idle, 30% load and full load, standard cells and macros apart
                              (integration notes, section Power)
Integration notes             Outline, pins, clocks, port timing, power, resets, scan
Specifications                The specification and the interface specification in ``doc/``
============================  ===================================================================

Rebuilding
----------

From a clean checkout, with the tools of the README:

- ``make signoff`` rebuilds the layout to GDS, the views and equivalence, and runs the whole
  sign-off, its planted faults and the project's own checks, ``check-views`` among them. Run
  signoff3 took about two hours, 20 minutes of it the planted faults on the 15-core machine.
- ``make views`` writes the views from the routed database, and ``make check-views`` reads them
  back against the layout and the block's own timing.
- ``python3 scripts/integration_figures.py --run NAME --signoff-run NAME`` renews the tables of
  the integration notes from the build folder.

The layout flow repeats exactly at its pinned thread count. Run ci6, the landing checks on another
clean clone, rebuilt the layout of signoff3 byte for byte.

Changes since the first sign-off
--------------------------------

- The write-after-read rule now holds the drain of the new write line instead of the intake, so
  the block sustains one line every ten cycles at one lane (9.99 in the workload run).
- A metadata fill command waits behind an ungranted write-back of its cache (design review row
  M-10).
- The ECO repairs slew with the test inputs free, and the clock-tree stage moves late leaf buffers
  up a level, for the scan-enable slew, the skew and the port registers of run signoff2.
- Sign-off plants 25 faults of the project: 20 functional cases of the design review and the bad
  inputs of five own checks.

Known limits
------------

- The SRAM macros have typical-only timing views. Every path into or out of them, the macros'
  power and the IR drop rest on those views and are estimates. The constraints derate the macros
  by 10%.
- Sign-off's DRC deck ran on 101 of the die's 504 windows. The other windows were not drawn, and
  79,964 markers of rules that stock blocks also break were not judged. The SRAM macros are
  black boxes to DRC and LVS.
- Three mutants of sign-off's draw survive (2, 8 and 95). The run record "Third mutant run" argues
  by reading that none of them changes what the ports show; that was not proved.
- The timing models leave out the exceptions that end at a pin, so the arcs to ``scan_out``, to the
  reset synchronizers and from ``core_clk`` to ``reg_rdata`` are as tight as plain paths. Shift
  mode has no model.
- The layout tool's model writer needed two repairs in the views flow (``tools/README.rst``,
  section Timing models). The readback checks both at every build.
- Merging of writes is guaranteed only for a write that directly follows one of its line and key
  (interface specification, section Merging).

Open items
----------

- Review row M-9 (progress of missed lookups) is checked by the pipeline model only at its sizes
  and timings, and the model does not reproduce the two fills of one tag set taking turns that the
  bench shows. The bench sequences and faults of that row pass and are caught.
- Static IR drop inside the block is 1.98%, which leaves 1.02% of the 3% budget to the chip grid
  and bumps.
- Chip-level timing with the block in place has not been run.

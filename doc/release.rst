==========================
iowaite-ime release notes
==========================

Release 1.0 hands iowaite-ime to chip integration as a hard macro. It is built from commit
0449ef1, whose whole sign-off run from a clean checkout (run signoff3, ``make signoff``) gives
SIGNOFF PASS, with the project's own checks passing on the same layout. Sign-off's release bars
(``signoff run signoff/iowaite_ime.toml --release``, run release1) passed on the same build: 30
checks, the record within 2% of run signoff3, and 25 of 25 planted faults caught. The figures in the README
and in the integration notes are those of run signoff3 and of the own checks that the same run
made.

Contents
========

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
==========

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
================================

- The write-after-read rule now holds the drain of the new write line instead of the intake, so
  the block sustains one line every ten cycles at one lane (9.99 in the workload run).
- A metadata fill command waits behind an ungranted write-back of its cache (design review row
  M-10).
- The ECO repairs slew with the test inputs free, and the clock-tree stage moves late leaf buffers
  up a level, for the scan-enable slew, the skew and the port registers of run signoff2.
- Sign-off plants 25 faults of the project: 20 functional cases of the design review and the bad
  inputs of five own checks.

Known limits
============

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
==========

- Review row M-9 (progress of missed lookups) is checked by the pipeline model only at its sizes
  and timings, and the model does not reproduce the two fills of one tag set taking turns that the
  bench shows. The bench sequences and faults of that row pass and are caught.
- Static IR drop inside the block is 1.98%, which leaves 1.02% of the 3% budget to the chip grid
  and bumps.
- Chip-level timing with the block in place has not been run.

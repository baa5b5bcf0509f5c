==========================
iowaite-ime release notes
==========================

Release 0.9 hands iowaite-ime to chip integration as a hard macro, built from the layout of run
signoff1 on the RTL frozen at commit 6afa6fe. The block is not signed off: that run passed every
check but the stale setup-slack row and the line-rate goal stated for two lanes (see the README).
The figures here and in the integration notes are those of run signoff1 and of the views built and
read back from it (run views1). They will be renewed after the closure run.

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
  sign-off and the project's own checks, ``check-views`` among them (about 90 minutes).
- ``make views`` writes the views from the routed database, and ``make check-views`` reads them
  back against the layout and the block's own timing.
- ``python3 scripts/integration_figures.py --run NAME --signoff-run NAME`` renews the tables of
  the integration notes from the build folder.

Known limits
============

- The SRAM macros have typical-only timing views. Every path into or out of them, the macros'
  power and the IR drop rest on those views and are estimates. The constraints derate the macros
  by 10%.
- Sign-off's DRC deck ran on 101 of the die's 504 windows in run signoff1. The other windows were
  not drawn, and 81,419 markers of rules that stock blocks also break were not judged. The SRAM
  macros are black boxes to DRC and LVS, and LVS traced metal only, since the kit has no deck.
- Four mutants of sign-off's draw survive (2, 8, 92 and 95). The run record "Second mutant run"
  explains why none of them can change what the ports show.
- The models leave out the exceptions that end at a pin, so the arcs to ``scan_out``, to the reset
  synchronizers and from ``core_clk`` to ``reg_rdata`` are as tight as plain paths. Shift mode has
  no model.
- The layout tool's model writer needed two repairs in the views flow (``tools/README.rst``,
  section Timing models). The readback checks both at every build.

Open items
==========

- Sign-off of the block. The closure run must pass the slack check, which failed in run signoff1
  only on a stale pending row that is now gone (the slack check alone passed on the same layout in
  run slack2). The line-rate goal of 5.0 cycles a line stands open at the one lane built (10.01
  measured), since it is stated for two lanes.
- The planned size: about 110,000 placed cells against the hand-off sheet's 82,000.
- Static IR drop inside the block is 1.98%, which leaves 1.02% of the 3% budget to the chip grid
  and bumps, against the 2% that the plan left.
- Chip-level timing with the block in place has not been run.

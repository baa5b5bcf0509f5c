Floorplan and scan checks of the two levels
===========================================

Release 1.0's floorplan and scan check holds one flat layout to its settings. Each level of the
two-lane block now has its own, which reads the level's settings file and its floorplan and placement
DEFs: ``make check2-floorplan-lane`` and ``make check2-floorplan-top``. The top's check also reads
the lane's floorplan, whose cells count in utilization, and the lane's placement, whose six chains the
top's chains 1 to 12 pass through.

======================  ===================================================================
Item                    Lane / top
======================  ===================================================================
outline                 die aspect of the settings (2.2 / 1.6); the lane's die a whole
                        number of steps of the top's macro grid, so both copies share rows
utilization             lane cells over the lane's core at its own target (62%, within half a
                        point); cells of both levels and the SRAMs over the top's core at 63%
                        within a point
keep-outs               lane: every cell inside the core, no macro; top: SRAM and lane halos
                        free of cells and rows
pins                    lane: every signal and scan pin on the east edge, on M4 or M6, supply
                        pins on M6; top: as release 1.0 (west, east, clock at the north-east
                        corner, the rest south)
macros and lanes        top: 17 SRAMs upright or mirrored and fixed, clear of the die edge;
                        lane 0 upright and lane 1 mirrored, fixed, on one row, a channel of at
                        least the settings' width between their pin edges, clear of the keys
routing layers          lane: signals, clocks and grid up to M6; top: up to M7, with a
                        blockage on M7 over each lane
chains                  lane: six of at most 700 flops on clk, every scan flop on one; top:
                        32, chain 0 on reg_clk, 1 to 12 each through one lane chain, 13 to 31
                        on core_clk, every top scan flop on one; scan_en buffered to the
                        fanout limit
SLVT share              each level's placed cells, at most 28%
======================  ===================================================================

Run checks2e read the lane's floorplan (15:51) and placement (15:52) and the top's floorplan (16:12)
and placement (16:14), with the settings files that the two levels' flows hold now. Both pass::

   PASS utilization: cells, flops as scan flops, 62.0% of the core (target 62%)
   PASS scan_chains: 6 chains, lengths 575 576 575 576 575 576, at most 700
   CHECK floorplan-lane PASS 0 0

   PASS utilization: cells of both levels, flops as scan flops, and SRAMs 63.1% of the core (target 63%, 2 lane copies)
   PASS lanes: lane channel 25.92 um
   PASS scan_chains: 32 chains, lengths 62 575 576 575 576 575 576 575 576 575 576 575 576 649 650 ... 650, at most 700
   PASS scan_coverage: 12408 of the top's 12408 scan flops on a chain
   CHECK floorplan-top2 PASS 0 0

The whole block has 62 + 12 x 575.5 + 19 x about 650 = 19,314 flops on its 32 chains, the longest
650.

Bad input
---------

``tests/cases/floorplan_pin_west.py`` moves one pin of a level's placement to the west edge and onto
M5. Both checks fail on exactly those two items::

   FAIL pin_sides: 1 pins off the east edge {in_load (west)}
   FAIL pin_layers: 1 pins off M4 M6 {in_load (M5)}
   CHECK floorplan-lane FAIL 2 0

   FAIL pin_sides: 1 pins off their edge {sched_cmd_valid (west)}
   FAIL pin_layers: 1 pins off their layers {sched_cmd_valid (M5)}
   CHECK floorplan-top2 FAIL 2 0

Not covered
-----------

The checks read the settings files of the two levels' flows (``flow/lane/settings.tcl`` and
``flow/top2/settings.tcl``), so they run once those are in the repository. The SRAM bands and the
pairs of release 1.0's check are not repeated for the top, whose SRAM placement the top's own flow
sets, and the landing gate (``make floorplan-gate``) still runs release 1.0's check only.

===============================
iowaite-ime integration notes
===============================

iowaite-ime is delivered as a hard macro for one DDR5 subchannel, placed between the front end
(west) and the DRAM scheduler (east) in the channel's fixed slot. The outline is a rectangle
1.6 times taller than wide, about 173 um by 277 um by estimate, and is fixed at RTL freeze. Signal
pins are on the west and east edges (M4 and M6) and on the south edge (M5). The core clock and
reset enter at the northeast corner.

Clocks
======

``core_clk`` runs at 709 ps and enters at the northeast corner, next to where the channel clock
leaves the PHY. The block's tree was planned at about 280 ps of insertion delay, within the
limit derived in the specification, section Clocking, and the routed block measures 278 to
329 ps at SS. The timing views carry that insertion, so the chip tree can balance the block's
registers against the leaves of the front end and the scheduler. ``reg_clk`` (10 ns) enters on the south edge and is asynchronous to ``core_clk``. In
scan shift both clocks run at 10 ns.

Port timing
===========

Port budgets count from the mean clock arrival at the block's registers, not from the clock pin.
Because the chip balances the front end, this block and the scheduler at their leaves, a port
path runs from a register at the mean arrival on one side to a register at the mean arrival on
the other. Inside the block the port registers are clocked close to that mean (specification,
section Clocking). The external delay is what the neighbour may use. The block's share is the
period less the external delay, 21 ps of setup uncertainty and the setup time (25 ps) or
clock-to-output time (71 ps) of its port flop.

======================  ==============  =================  ==================
Ports                   External delay  Block, input       Block, output
======================  ==============  =================  ==================
``fe_*`` (west)         320 ps          343 ps             297 ps
``sched_*`` (east)      285 ps          378 ps             332 ps
``reg_*`` (south)       5 ns            5 ns               5 ns
all, shift mode         5 ns            5 ns               5 ns
======================  ==============  =================  ==================

The external minimum delay is 0 on all ports, and hold is met with 8 ps of uncertainty at the
slow and fast corners. Inputs are timed with a BUFx4 driver. West outputs are timed with a
10 fF load and the other outputs with 4 fF. Each west and east port is registered at the edge,
with only buffers between the register and the pin.

Power
=====

The block grid runs from the cell rails to straps on M7. The M7 straps are the supply pins
(VDD and VSS), and the block has no wire on M8 or M9, which are left to the chip grid. The chip's
M8 straps cross the block's M7 straps and feed them through vias at the crossings, so each M7
strap must be crossed by M8 straps of its rail.

The static IR-drop limit of 3% per rail covers the whole path from the bumps to the cells, and
the drops of the two levels add. We plan the drop inside the block, measured from its M7 pins
with the supply held ideal there, at no more than 1%, which leaves 2% to the chip grid and
bumps. The
measured figure is reported with the power results.

Resets and flush
================

``core_rst_n`` is the subchannel reset and must reach the front end and the scheduler as well,
so that no transfer crosses it. ``reg_rst_n`` resets the register requester with the block's
register side. Both are active low and may be asserted asynchronously. Their minimum lengths
are given in the interface specification, section Resets.

A core reset loses the dirty counter and tag lines held in the block. Before a planned reset:

1. stop sending requests from the front end,
2. read STATUS until idle is 1,
3. write 1 to CTRL.FLUSH and read it until it returns 0,
4. let the scheduler finish its queued writes,
5. assert ``core_rst_n``.

After the reset, write CTR_BASE and MAC_BASE, load the keys and set them valid before traffic
resumes. A reset without a completed flush loses the memory written before it, and the keys must
then be new, because the old ones would repeat counter values already used.

Key change
==========

A key is changed per key ID while other IDs carry traffic. The chip must stop issuing requests
with that ID, wait until STATUS.key_busy is 0 with KEY_SELECT set to the ID, write all sixteen
key words and then write 1 to KEY_CMD. The steps are given in the interface specification,
section Key programming. Data written under the old key reads back poisoned under the new one,
so data that must survive is copied to another key ID first.

Hand-off views
==============

====================  ========================================================================
View                  Contents
====================  ========================================================================
GDS                   Merged layout of the block, macros included
LEF                   Abstract with signal pins on M4 to M6, supply pins on M7, obstructions
                      to M7
Netlist               Final Verilog netlist with scan chains stitched
Liberty               Timing models at SS and FF, one file a corner
SPEF                  Parasitics of the final layout at each corner
SDC                   Constraints for the functional and shift modes
Power                 Standard-cell power at idle, 30% load and full load
====================  ========================================================================

Figures that rest on the SRAM models are estimates, because the fakeram libraries are typical
only and are derated by 10% at sign-off.

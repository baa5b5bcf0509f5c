Two-lane top: IR drop at two-lane activity
==========================================

The grid of the one-level block (M5 and M6 mesh, M7 straps of 0.544 um every 10.8 um as the supply
pins) was kept at the top, and the lanes' M6 supply pins are fed from every M7 strap that crosses them.
It was judged on the clock-tree database by ``make top2-ir`` (``flow/top2/ir.tcl``), fed along the M7
straps every 5.4 um at TT. The top's cells ran at a uniform activity scaled to 52 mW, each lane drew
19 mW at its supply pins, and the SRAMs drew a fixed power each. The top's and the lanes' shares are
estimates from the one-lane sign-off power (48.1 mW of cells at one lane, about 90 mW expected at two),
not from the workload.

=====================  =========  =========  ============================
SRAM power each        VDD drop   VSS drop   worst place
=====================  =========  =========  ============================
1.5 mW (allowance)     0.86%      0.93%      cells under ctr_data0
5.5 mW (view at load)  2.47%      2.30%      mac_tag0 and ctr_tag0 pins
=====================  =========  =========  ============================

With each SRAM drawing what the one-lane sign-off took for the 17 macros (93 mW), the top's cells stay
at 0.71% and the lanes' supply pins under 0.4%, and the drop above 2.0% sits on the four 6 um wide tag
macros, whose M4 rails are fed by two M5 straps of each net. A tag macro draws far less than a data
macro, so the uniform figure overstates it; the next run takes each macro's power from its view. If
the tags still exceed the top's 2.0% share, the M5 straps over them go to a 1.35 um pitch.

Not checked: the drop that sign-off computes from the workload run on the final netlist, which is
the judge; and how this estimate compares with sign-off's on the one-lane layout.

Second run: the rebuilt lane and the SRAM allowance
---------------------------------------------------

Run ``top2-ir2`` takes the clock-tree database of ``top2-cts12`` (the lanes on M2 to M5, the top's
wires over them, the reset synchronizer beside its port). Each SRAM now draws the specification's
1.5 mW for IR analysis, and the 5.5 mW variant is dropped, since the SRAM views carry no power and the
sheet gives that figure for this check. Each lane draws 33.9 mW at its supply pins, the figure of the
lane's own IR run on its routed layout (the rebuilt lane's views carry no power figure of their own).
The top's cells stay at 52 mW, so the block draws 150 mW in all, well above the 90 mW expected at two
lanes.

======  =========  ================================  =================================
net     drop       worst place                       lanes' supply pins
======  =========  ================================  =================================
VDD     1.27%      clock leaf at (139.8, 275.1)      0.20% (lane 0), 0.24% (lane 1)
VSS     0.94%      clock leaf at (128.4, 231.1)      0.20% (lane 0), 0.58% (lane 1)
======  =========  ================================  =================================

Both rails stay within the top's 2.0% share. The worst spots are clock leaf buffers beside the MAC
cache's macros, in the column between its two data macros (VDD) and east of its first tag macro (VSS).
The drop inside a lane adds to the figure at its pins and is held to the lane's own 1.0% share.

Not checked here: sign-off's IR on the workload's activity and the final netlist, and a lane power
measured on the rebuilt lane.

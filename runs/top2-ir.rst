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

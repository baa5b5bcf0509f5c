Lane on M2 to M5
================

The first placements of the two-lane top (runs top2-place1 to top2-place4) failed setup at SS by
99 to 503 ps. The lane pair covers 117.5 um x 114.5 um in the middle of a logic band 130 um tall,
and the lane's abstract blocked M1 to M6 over its whole outline, with M7 kept for the grid. No top
signal could cross the pair, so every path between the west and east halves of the band went
round it, by 100 um or more.

The lane used M6 little: in run lane1 it carried 7,597 um of the lane's 123,829 um of signal wire
(31% of its global-route capacity, against 25% on M2 and 39% on M4). Run lane5 takes M6 away from
the lane's signals and tree. Signals route on M2 to M5, the tree's nets between buffers on M4 and
M5, and every pin moves to M4 at 0.192 um steps (433 pins over 83 um of the 114.5 um edge, same
order). M6 keeps only the supply straps, which are the lane's supply pins, and the abstract drops
the writer's M6 obstruction, so that the straps alone stand on M6. The top may then route across
both lanes on M6 and M7 (design review, row TL-6).

Global route of run lane5::

    M2               98335         32467           33.02%
    M3              152394         86700           56.89%
    M4              115237         61121           53.04%
    M5              102601         52158           50.84%

=============================  ============  ============
figure                         lane1         lane5
=============================  ============  ============
signal layers                  M2 to M6      M2 to M5
setup at SS, func (ECO)        +29.6 ps      +32.3 ps
hold at FF                     +7.7 ps       +9.9 ps
router violations              0             0
placed cells                   24,331        24,413
=============================  ============  ============

Both runs are the flow's own timing after the ECO. Sign-off has not yet run on the lane5 layout,
and its IR drop was not measured again.

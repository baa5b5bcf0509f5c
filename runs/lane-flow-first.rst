First layout of the AES lane
============================

The AES lane ``ime_aes_lane`` was taken alone from synthesis through the ECO, GDS and hand-off
views by ``make lane-ci lane-views`` (flow of commit c93aebd, lane RTL of commit ea33a24). Every
figure below is the flow's own, on estimated wires up to the clock tree and on extracted wires from
routing on, with setup at SS and hold at FF in the functional mode.

The lane synthesizes to 22,218 cells and 3,453 flops, against the plan's 22,000 and 3,400, and 60
clock gates. The outline is set from that area with every flop counted as its scan twin
(3,489 um2) at 62% of the core, on the top's macro grid: a die of 52.272 um x 114.480 um, 2.19
times taller than wide. All 433 signal and scan pins sit on the east edge, on M4 and M6 in turn,
between y 29.6 and 84.9 um, with clk in the middle. After placement the cells fill 64% of the core,
and the global route uses 42% of the adjusted capacity of M2 to M6, with 7 gcell edges over the
adjusted capacity and none over the full one. The detailed router ends with no violation.

The grid keeps the M5 and M6 mesh of release 1.0. At full two-lane load each lane runs at its full
rate, so we took every data net changing in half the cycles and no clock gate closed (33.3 mW at
TT when placed, 33.9 mW with the tree), fed only where the top's M7 straps cross the lane's M6
straps every 10.8 um. The placed lane dropped 0.83%, worst at clusters of clock gates that still
drove their registers directly, and the final one 0.50% on VDD and 0.49% on VSS, against the
lane's share of 1.0%.

==========================  ==============  ===========  ===========  ===========  ===========
figure                      synthesis       placement    clock tree   routing      ECO
==========================  ==============  ===========  ===========  ===========  ===========
setup WNS at SS             -34.8 ps (est.)  +36.2 ps     +9.3 ps      +29.4 ps     +29.6 ps
setup TNS                   -1,273.9 ps     0            0            0            0
hold WNS at FF                              (ideal)      +12.0 ps     +8.2 ps      +7.7 ps
global-route overflow                       0            0            0            0
router violations                                                     0            0
==========================  ==============  ===========  ===========  ===========  ===========

Synthesis counts the tree's latency against the output budgets before the tree exists, so its
misses are all at the result ports and vanish once the budgets count from the mean arrival. The
ECO finds nothing to mend in either mode and leaves 7.7 ps of hold at FF, above the 6 ps that flat
timing takes back. The routed tree gives a mean insertion of 150.4 ps at SS (140.8 to 158.4),
111.1 ps at TT and 89.6 ps at FF, with the 444 port registers within 9.2 ps of the mean. The final
netlist holds 24,331 cells (676 hold cells, 89 SLVT cells) and is proved equal to the RTL.

Wall time from an empty build folder at 4 threads, beside other runs on the machine:

=================  ========
stage              seconds
=================  ========
synthesis          14
floorplan          2
placement          16
clock tree         21
routing            23
ECO, both modes    45
equivalence        15
GDS                9
views              34
=================  ========

Two builds gave the same final DEF. The early sign-off on the placed lane took 113 s and passed its
constraints and taps. Not checked here: the lane's own scan shift, which no script of the project
yet runs on the lane, and the wiring check, which leaves 3 loops on clock leaf nets after the
router's clean-up, as at the block.

The top's clock after routing, on the RTL of the port mends
===========================================================

Layout top2-route15 (RTL of commit 3ef23d8) met setup but missed every clock item of the top: its
registers came out of routing at 354.9 to 448.5 ps at SS, where the clock-tree stage had estimated
314.5 to 361.6 ps, and over both levels the latest sink was 435.6 ps with 110.6 ps of skew (run
checks2-15). This session rebuilt every level from an empty build folder at four threads (lane16,
one-route16 and a copy of top2-route15) and then worked on the top's tree. The RTL is unchanged.

Cause
-----

We timed every register and every tree cell twice on the same layout, on the tree stage's estimate
and on the extracted routed wires. The offset was 37.4 ps on average and 99.3 ps at most, and it
came in two parts. Trunk nets in the write buffer's corner took long detours on M6 and M7, where
the SRAMs leave only M6 for horizontal wires: ``clknet_3_0_0_core_clk`` ran 152 um for a span of
85 um, down to the die's edge and back, and ``clknet_leaf_25_core_clk`` 85 um for a span of 31 um.
The 2,783 registers behind them came out 70 ps later than estimated. Everywhere else the cell
delays grew by 7 to 11 ps a stage, most at the BUFx4 leaves (40 to 50 ps a stage once routed).

Trials
------

Each trial took the clock-tree stage, routing and, where named, the ECO from the same placement.
Figures are the top's registers at SS.

==============  ===================================================  ===============  ===============
run             change                                               after routing    after the ECO
==============  ===================================================  ===============  ===============
top2-route15    before                                               354.9 to 448.5   latest 435.6
clock16a        clock nets held to 1.25 times their span             same to 0.1 ps
clock16b        no BUFx4 in the top's tree                           337.4 to 391.4   337.5 to 410.7
clock16c        b, and no double-width rule on the trunk             336.6 to 392.1
clock16d        b, with BUFx12f as the smallest tree cell            315.1 to 393.2
clock16e        b, tree skew bound 35 ps                             same as b
clock16f        b, and clock nets routed first in routing            341.2 to 399.4
clock16g        b, ECO routes clock nets first, lane sizes at slew                    337.3 to 398.1
clock16h        g, and late leaves and their parents upsized                          340.0 to 395.3
clock16i        h, up to four levels above the leaves                                 336.4 to 387.5
clock16j        i, aim 365 ps and two sweeps (the flow now)                           335.2 to 389.9
clock16k        j, late launch registers moved only within 30 um     341.5 to 511.4
==============  ===================================================  ===============  ===============

Without BUFx4 the tree estimate drops by 18 ps and its routed spread from 93.5 to 54.0 ps, and
setup at global route goes from -21.0 to +14.7 ps (run clock16b). A length bound on the clock nets
changed nothing, since the global route that sets the detours does not keep to it. BUFx12f as the
smallest cell lowered the mean but widened the spread. Run clock16f later turned out to differ from
b mostly in where the lane chains' trial placements left the cells, so routing clock nets first in
the routing stage was not judged on its own.

The old ECO then made b worse: its incremental route moved the trunk net ``clknet_0__016225_`` aside,
from 186 to 281 um, and 39 registers of the write buffer's line 22 missed hold by up to 18.6 ps at
FF. The ECO's routes now take the clock nets first. Each lane's last chain buffer now also takes
weak sizes (BUFx3 to BUFx24), with the lane's own tree timed at the slew that its clock pin then
sees, which brought the lanes within 3 and 12 ps of the mean of both levels, where BUFx8 had left
them 13 and 19 ps early. A new step upsizes tree buffers above registers later than 365 ps, a leaf
first and then up to four levels higher; in run clock16i ``clkbuf_4_1__f_core_clk`` (BUFx8 to
BUFx12f) brought 251 registers from 389.7 to 379.8 ps by the ECO's own timing. The routes that the
upsized cells need give back part of the gain, so the top's latest register stays near 390 ps.

Layout top2-route16 is clock16j built in the flow, with the same figures: setup +12.2 ps at func SS
and +505.0 ps in shift, hold +10.1 ps at FF by the ECO's timing, and the top's registers at 335.2 to
389.9 ps at SS. Over both levels its own check (run checks2-16a, on the same layout) found one clock
pin with 92.1 ps of slew at TT: the tree stage had moved the late launch register ``u_request.wd_rd``
up a level onto a branch whose buffer stands 84 um away. Run clock16k bounded that move to 30 um of
the new driver. Its tree estimate was as good (296.7 to 340.5 ps), but routing took one branch the
long way, and the top's registers came out at up to 511.4 ps with setup at -75.2 ps, so the bound
was taken back and the slew stays a listed miss. Routing here is chaotic: small moves of the tree's
cells change the trunk's detours by tens of picoseconds, which the tree stage cannot see.

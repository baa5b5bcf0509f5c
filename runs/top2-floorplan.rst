Two-lane top: first floorplans
==============================

The two-lane top was synthesized with the lane as a black box and then with the lane's first views
(clock-tree stage, outline 52.272 um x 114.480 um, 433 signal pins on the east edge between 29.6 and
84.9 um of its height). Synthesis gave 72,456 cells and 12,412 registers at the top without the lanes
(72,105 cells with the lane's SS timing view). Each layout below was judged at placement with scan
flops, clock gates, OCV and uncertainty in, with setup at SS and ideal clocks, as the flow's own
reports give it.

Outline
-------

Counting the top's cells as scan flops (11,040 um2), the lanes' synthesized cells (3,489 um2 each) and
the SRAMs (14,224 um2), 63% needs a core of 51,230 um2. With the 2.16 um margin and the die 1.6 times
taller than wide, that is a die of 182.304 um x 291.600 um (1.5995, core 177.984 um x 287.280 um,
63.1%). The floorplan's own figure counts the lanes' published netlists, which already carry their
clock tree, and reads 64.0%. The outline is fixed again at the grade's RTL freeze.

Runs
----

===========  =====================================  ===========  ===========  ================
run          change                                 WNS (ps)     TNS (ns)     GR overflow
===========  =====================================  ===========  ===========  ================
top2-place1  channel 12.96 um, routability mode     -130.3       -26.5        11,248
top2-place2  timing mode only                       -98.9        -9.2         21,123
top2-place3  channel 25.92 um, measured outline     -203.2       -47.4        0 at placement
top2-cts3    clock tree on top2-place3              -161.4       -47.9        15,105 (route)
top2-place4  keystream fence in the channel         -502.9       -92.0        4,478, routes
top2-cts4    clock tree on top2-place4              -315.0       -94.2
===========  =====================================  ===========  ===========  ================

In the first run the placer's routability mode raised its target density from 0.62 to 0.89 and the
placement's own TNS estimate from -57 ns to -382 ns. The congestion it reacted to was inside the lanes
and the channel, where no layer is free, so the mode is off in later runs. Overflow then rose, all of
it in the lanes' outlines and the 13 um channel, whose mouth at the south end held 1,252 overflowing
edges per 20 um tile. Widening the channel to 25.92 um cleared the overflow at placement.

The failing paths all run around the lanes. The worst of top2-place3 starts at a write-buffer
register on the east side (159, 136), reaches the write buffer's line state in the west column (12,
181) through the channel and over the lanes' north end, and comes back east under the lanes to the
scheduler interface (161, 92):

.. code-block:: text

   u_write_buffer.cx_send[0]$_SDFFE_PP0P_/QN     (159,136)    46.9
   remap24249/Y                                   (81,181)    445.1
   _128261_/Y                                     (15,181)    599.4
   rebuffer30579/Y                                (110,84)    716.8
   u_sched_if.cb_key[3]$_DFFE_PP_/D               (161,92)    838.5   slack -169.0

The lane pair covers 117.5 um x 114.5 um in the middle of a logic band 130 um tall, and carries no
signal on M1 to M7, so every path between the west and east halves detours by 100 um or more, and
the units spread round the ring (the write buffer's registers span 4 to 168 um in x). At one lane the
same paths ran straight across and met timing at placement (+21.6 ps).

The clock tree of top2-place3 then failed at global route: 2,981 nets had to leave the area of lane 0
and the channel through the channel's two mouths, which hold about 2,556 tracks. The placer had
filled the channel with any logic. The channel is now fenced for the keystream's own cells (1,126 at
the floorplan: the u_keystream registers and the logic within eight cells of the lanes' data pins),
and cells that repair adds there join the fence. Global routing of top2-cts4 then completes with 4,478
edges over the router's own target and none short of tracks, but the fence pushed the lookup and
write-buffer logic that had settled in the channel out into the columns, and placement setup fell to
-502.9 ps.

Clock tree
----------

The lanes' clock pins hang on chains of BUFx16f from the tree net whose arrival leaves room for the
chain, aimed at the registers' mean less the lane's tree delay from its SS timing model (126.5 to
156.9 ps at 20 ps of clock slew). On top2-cts3, before repair, at SS:

====================  ========  ========  ========
sinks                 min ps    mean ps   max ps
====================  ========  ========  ========
top registers         308.5     325.2     347.5
SRAM clock pins       307.8     335.6     347.3
lane 0 registers      300.3     315.5     330.7
lane 1 registers      299.9     315.1     330.2
both levels           299.9     321.6     347.5
====================  ========  ========  ========

That is a spread of 47.6 ps over both levels (30.9 ps at FF) and 22.3 ps from the mean at the port
registers. On top2-cts4 the second lane's chain was hung on the first lane's chain, and the tree after
repair reads 161 ps of spread with lane registers up to 444 ps: the chain buffers stood at the
channel fence's edge and legalization moved them. Both are open.

Open
----

- Setup at placement is far from 35 ps. The cause is the lane pair as a full blockage across the
  band's west-east flow; the fix needs a floorplan change that the plan's placement of the lanes
  rules out (signals on M7 over the lanes, a lane outline that leaves a corridor, or the lanes off
  the band's centre), or RTL stages on the west-east control paths.
- The lane clock chains are not protected from the fence, and the chains' candidate nets must leave
  out other lanes' chains.
- Hold, routed timing and router violations were not reached on a closed placement.

Two-lane top: wires over the lanes and the first routed layout
==============================================================

The first floorplans of the two-lane top did not close (``top2-floorplan.rst``): the lane pair,
117.5 um x 114.5 um in a logic band 130 um tall, blocked M1 to M7, and every west-east path went
round it. The lane has since been rebuilt with its signals and tree on M2 to M5, every pin on M4 and
only its supply straps on M6. Its abstract blocks M1 to M5 over the outline and leaves M6 between its
straps, and all of M7, to the top. The runs below use those views (outline 52.272 um x 114.480 um, the
same pin order). The lane closes alone at +32.3 ps setup at SS and +9.9 ps hold at FF.

The fix of the blockage
-----------------------

The top now routes its own signals across both lanes, west to east on M6 between the lanes' straps and
north to south on M7 between its own straps. Nothing goes above M7. The M7 blockage over the lanes is
gone, and so is the keystream channel's fence: it was there because the channel's two mouths were the
only way out, which no longer holds. The channel keeps its 25.92 um, since the congestion map gave no
reason to narrow it (no overflow at placement, the tightest spot above lane 0 at the counter cache's tag
macros).

Cells still cannot stand over a lane, so a wire that crosses one runs up to about 120 um without a
buffer. The placement and route stages now list the nets whose global route passes more than 1 um
inside a lane, the layers of those routes there, and the slack through the longest of them. On
``top2-place12`` 2,001 nets cross a lane, with 14,927 route cells over the lanes on M6 and 14,320 on M7
and none on M2 to M5, so the router sees the lanes as the abstract draws them. After the clock tree
2,264 nets cross (21,513 and 20,704 route cells). The longest crossings are scan-out and reset nets of
200 to 300 um, which have +460 ps and more or are not timed, and the longest timed data nets (about
220 um) have about +200 ps.

The timer's view of those wires is not the router's. At placement the estimate prices every wire at
the platform's mean of 32 ohm/um, which is three times M6's 12 ohm/um, yet slack on the global route's
wires came out worse: -52.8 ps against -7.7 ps on ``top2-place12`` (TNS -0.93 ns against -0.01 ns). On
``top2-place5`` the paths that lost most ran into the write buffer's SRAM data pins and from the
counter cache to the scheduler interface, where weak drivers on routed nets of 20 to 30 fF reached
170 to 290 ps of slew, which repair at the route stage mends. The routed and extracted clock is the
larger gap (below).

Runs
----

=============  ========================================================  ==========  ===========
run            change                                                    WNS (ps)    TNS (ns)
=============  ========================================================  ==========  ===========
top2-place4    before: the lanes a blockage on M1-M7, channel fenced     -502.9      -92.0
top2-place5    lane views that leave M6 and M7, no blockage, no fence    -47.9       -0.88
top2-place12   core reset synchronizer fenced beside its port            -7.7        -0.01
=============  ========================================================  ==========  ===========

On ``top2-place5`` the worst pairs of units were local (``u_mac_unit`` to itself -47.9 ps, the
counter cache to itself -24.9 ps), and every other pair was within 3 ps of meeting. The boundary
paths into the lanes had +33.8 ps (lane 0) and +35.6 ps (lane 1). On ``top2-place12``:

.. code-block:: text

   start unit -> end unit                           endpoints   worst ps  worst endpoint
   u_reorder_buffer -> u_mac_cache                        28       -7.7  u_mac_cache.g_tag.mac_data0.u_macro/addr_in[3]
   u_write_buffer -> u_sched_if                          129        0.7  u_sched_if.cq_addr[1][27]$_DFFE_PP_/D
   u_core_reset -> port                                    6        4.7  fe_wdata_ready
   u_mac_unit -> u_mac_unit                               72        6.4  u_mac_unit.sum_q[34]$_DFF_P_/D
   u_write_buffer -> u_write_buffer                      202        6.8  u_write_buffer.wb_data1.u_macro/wd_in[45]

Placement has no overflow. The router reports the tightest spot at 123% of what detailed routing can
fill, above lane 0 beside the counter cache's tag macros, with 10.9% of the die above 100%.

Core reset
----------

The first routed layout (``top2-route7``) missed the bound on ``core_rst_n`` to the synchronizer's
clear pins by 39.4 ps in the functional mode and by 632.1 ps in scan shift, where the port passes
through the bypass. The port is at the north-east corner and the synchronizer had been pulled to
(63, 88) by its loads, so the path ran 320 um through 26 buffers, added by each repair in turn:

.. code-block:: text

   core_rst_n (in)                                        6.6
   load_slew16976/Y (BUFx2_ASAP7_75t_L)                  34.2
   ...  (24 more buffers, 24 to 38 ps each)
   load_slew17671/Y (BUFx2_ASAP7_75t_SL)                776.8
   u_core_reset.held$_DFF_PN0_/RESETN                   780.4   slack -66.8 (global route)

The synchronizer and its bypass are now fenced in the rows beside the port (``reset_fence``, 8 um).
The reset it releases is a full-cycle path from a register, which repair buffers. At placement the
port's path went from +167 to +667 ps, and the synchronizer's paths to the ports have +4.7 ps. On the
routed layout the port's path has +680 ps in the functional mode, and scan shift meets every path.

Clock tree
----------

The lanes' clock chains are now legalized once and held FIRM, clear of macros and lanes, so later
legalization cannot move them. A chain no longer hangs on the port's net, where on ``top2-cts5`` it had
loaded the root and made every register 13 ps later, and the chain that came nearest its target stays,
not the last one tried. Late port registers behind a clock gate move the gate up one level, which took
them from 30.5 to 17.5 ps from the mean. At the clock-tree stage, by the stage's estimate at SS:

==========  ============  =========  =========  =========  ==========  ===========
run         both levels   mean ps    max ps     spread     port regs   setup (ps)
==========  ============  =========  =========  =========  ==========  ===========
top2-cts5   first tree    323.2      351.5      46.1       30.5        -57.9
top2-cts6   chains fixed  310.0      338.5      46.1       30.6        -56.1
top2-cts7   gates moved   310.0      340.3      47.8       17.5        -58.9
top2-cts12  new place     303.1      330.3      47.7       20.2        -44.9
==========  ============  =========  =========  =========  ==========  ===========

Extraction after routing shows a different tree. On ``top2-route12`` the top's registers span 321.4 to
391.7 ps at SS, against 287.3 to 323.9 ps at the clock-tree stage, and the SRAM clock pins and the lanes'
chains gain less. Comparing one clock path stage by stage, the trunk nets carry about 40% more
capacitance once extracted than the estimate gives them (56.4 fF against 39.5 fF behind
``clkbuf_2_0__f_core_clk`` on ``top2-route7``, 70.1 ps against 53.9 ps), and the latest registers (the scheduler's
``cb_beat0`` and the MAC unit's hash powers, at 388 to 394 ps) sit behind clock gates in the channel
between the lanes. The ECO sizes each lane's chain buffer on the extracted wires so that the lane's
registers come nearest the mean of both levels, which changes no wire.

=========================  =========  =========  =========  =================  ==========
routed layout, SS          min ps     mean ps    max ps     spread (from mean) port regs
=========================  =========  =========  =========  =================  ==========
top2-route7                333.3      363.3      397.5      64.3 (-30.0 +34.3)  26.1
top2-eco9 (lane sizing)    343.4      370.7      399.2      55.8 (-27.3 +28.5)  28.4
top2-route12               306.0      344.1      393.9      87.9 (-38.2 +49.7)  31.6
top2-eco12 (final)         320.2      349.2      396.9      76.8 (-29.0 +47.8)  30.8
=========================  =========  =========  =========  =================  ==========

At FF the final layout spans 203.1 to 254.5 ps (51.3 ps). Two ECO attempts were taken back: moving
late leaf buffers and late SRAM clock buffers up a level on the routed tree (``top2-eco8``) spread the
top's registers further and clocked the MAC cache's data macros 80 ps before their drivers (WNS -96.4
ps), and moving late clock gates up (``top2-eco13``) moved one gate of one register and raised the
spread to 83.0 ps.

Routing and ECO
---------------

Global routing after the tree ends with 10 gcell edges one track over the router's adjusted capacity
(79 on ``top2-route7``) and none short of tracks. The detailed route of ``top2-route12`` starts at
18,422 violations and ends with none within 10 iterations, where ``top2-cts4`` had been stopped at 73,655.
Two loops remain, which the router does not count. The ECO repairs in each mode, routes what changed,
and in the functional mode repairs once more on the extraction of that route.

==============  =====================  =====================  ==========  ==========  =========
run             func setup SS / FF     shift setup SS / FF    hold SS     hold FF     DRC
==============  =====================  =====================  ==========  ==========  =========
top2-route7     -97.2 / +105.0         not timed              +22.3       +1.3        0
top2-eco7       -64.3 / +105.3         -629.4 / -57.5         +26.6       +5.0        0
top2-eco11      -70.8 / +90.2          -632.1 / -62.2         +26.6       +5.2        0
top2-route12    -58.5 / +58.5          not timed              +26.4       +7.6        0
top2-eco12      -55.0 / +106.0         +70.7 / +307.6         +26.4       +5.4        0
==============  =====================  =====================  ==========  ==========  =========

TNS at SS in the functional mode is -1.30 ns on the final layout (-34.0 ns on ``top2-eco11``). Hold
is met in both modes at every corner. The paths that remain are clock skew as much as logic:

.. code-block:: text

   u_write_buffer.dq_rd[4] -> u_write_buffer.u_d_cg.u_icg                  -55.0   clocks 393.2 / 236.7
   u_reorder_buffer.head[0] -> u_write_buffer.wb_data1.u_macro            -43.4   clocks 389.3 / 366.5
   u_reorder_buffer.head[0] -> u_write_buffer.wb_data0.u_macro            -35.2   clocks 389.3 / 363.2
   fe_wdata_valid -> u_request.u_wd0_cg.u_icg                             -35.1   clocks 381.5 / 204.4

Clock-gate enables lose the gate's early clock, and the launching registers come 35 to 40 ps after
the mean. The second repair on the routed wires gained 2.9 ps: the router reports the wires crowded,
so each round changes few cells.

The GDS merges the lane's own GDS into both lane cells (lane 0 at (25.92, 92.88) R0, lane 1 mirrored
about the y axis at 104.112 um), with the kit's cells and the SRAMs as empty cells as in the one-level
block. ``make top2-signoff-early`` on the placed DEF gives SIGNOFF PARTIAL with placement (taps of
85,406 cells), constrained, exceptions and sdc passing. Its lock check is not applicable in this
worktree (no lock folder to compare with).

Wall time
---------

With 8 threads, on ``top2-place12`` and its later stages: synthesis 43 s, floorplan under 10 s,
placement 60 s, clock tree 108 s, routing 230 s (7 min on ``top2-route7``, whose detailed route started
from 21,080 violations), ECO 144 s for both modes and their timing, GDS 24 s, early sign-off 203 s,
IR 5 s.

Layout
------

Outline 182.304 um x 291.600 um (die 1.5995 times taller than wide), core 177.984 um x 287.280 um, at
63.9% utilization as the plan counts it (11,029 um2 of the top's cells as scan flops, 3,710 um2 in
each lane's netlist, 14,224 um2 of SRAMs). The final netlist holds 93,564 cells at the top, 12,412 of
them registers.

Open
----

- Setup at SS in the functional mode: -55.0 ps, TNS -1.30 ns, on clock-gate enables and the write
  buffer's SRAM inputs.
- The routed clock: both levels spread 76.8 ps at SS (60 ps allowed), the latest register at 394.1 ps
  and the latest SRAM clock pin at 396.9 ps (380 ps allowed), port registers 30.8 ps from the mean (30
  ps allowed). The clock-tree stage meets all three by its estimate, which prices trunk capacitance
  about 40% low and puts the gated branches in the channel 35 to 40 ps early. The next step is to
  judge the tree on global-routed clock nets at the clock-tree stage, or to price the trunks as
  extracted.
- Not run: the whole sign-off, flat timing across both levels, DRC and LVS of the merged GDS.

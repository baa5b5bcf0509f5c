Closure of the two-lane top
===========================

The top's second pass (runs top2-route3 and top2-signoff3) missed setup at SS by 60.9 ps on six
ends, all clock-gate enables and one lookup path, and its tree over both levels came out at 389.7
ps latest with 86.5 ps of skew. The cause of the enable misses was the width of the gated groups.
One gate drove up to 568 registers spread over up to 160 um through a subtree of three levels, so
the gate's own clock arrived 90 to 150 ps ahead of its registers and its enable lost that time,
on top of the 80 ps setup of the large gate cells. Those deep subtrees were also the latest sinks
once routed. A scan of the routed top gave, for example:

=============================  =========  ===========  ==============  ================  ==========
gate                           registers  box (um)     gate clock (ps)  registers (ps)   enable (ps)
=============================  =========  ===========  ==============  ================  ==========
``u_write_buffer.u_d_cg``      118        114 x 160    233             351 to 378        -63.3
``u_request.u_wd0_cg``         288        47 x 164     250             383 to 399        -31.0
``u_write_buffer.u_line_cg``   256        27 x 77      292             374 to 388        -12.7
``u_lookup.u_table_cg``        568        95 x 119     224             366 to 386        +81.3
=============================  =========  ===========  ==============  ================  ==========

RTL
---

The wide groups were split in the RTL into gates of about 64 registers each, by entry, field or
quarter, so that synthesis keeps every gate, the equivalence proof sees them, and placement puts
each gate among its registers (commits 4acd365, 235cecd, 128f458 and 3b33a34; 236 gates where
there were 117). The write buffer's drain start left every gate enable and selects on the
registers' inputs instead. The lookup's table path was fixed at its cause (commits f50a679 and
c25fe48), and the line-rate work added an eight-entry beat queue and direct metadata fills
(``runs/line-rate-four.rst``). Synthesis of the closure's RTL gives 75,882 cells and 12,848
registers at the top, against 74,398 and 12,716 at the freeze, and the top's scan-counted cells
grew from 11,382 to 11,597 um2. The freeze's core would then be filled to 64.15%, outside the
band, so the outline grew to the largest die that the area goal allows on the placement grid
(183.168 um x 293.760 um, 53,807 um2, 63.36% by the own utilization check).

Flow
----

Two trial layouts of the split gates (runs top2-trial1 and top2-trial2, in a build folder of
their own, on the freeze's outline and without the line-rate RTL) showed that the split alone did
not close the top. The gate enables passed, but global routing read 498 ends short of the 10 ps
margin and -8.5 ns in all, against 177 ends and -2.8 ns for top2-route3. Most misses started at
registers that sat late in the tree: ``u_reorder_buffer.head`` at 404 ps behind its pointer gate
and that gate's buffer, against a mean of 364 ps, and ``u_sched_if.br_id`` and the drain state,
on paths to SRAM pins, the table state and gate enables. The clock-tree stage gained three steps:

- A register that launches any end within 20 ps of failing moves one level up the tree, under
  the bounds that already held for the launch registers of gate enables (its own inputs keep the
  setup margin, and it comes no earlier than the mean less 20 ps). Before, only the launches of
  failing enables moved.
- A gate with at most 16 registers drives them itself, and the buffers that the tree builder put
  behind it go.
- A gate whose registers come 20 ps or more after the mean moves its clock input up a level.

Run top2-route4 is ``make top2-eco THREADS=4`` on commit 2d70b58 with the closure's RTL, the new
outline and these steps (33 minutes from synthesis). Four head registers of the reorder buffer
moved up a level (30.6 to 32.6 ps), one gate lost its three buffers, and no gate was late enough to
move.

===================================  ==============  ==============  ==============
figure (SS unless named)             top2-route3     top2-trial2     top2-route4
===================================  ==============  ==============  ==============
RTL                                  freeze          gates, lookup   closure
die                                  182.3 x 291.6   182.3 x 291.6   183.2 x 293.8
setup after the tree (estimate)      -85.1 ps        -46.6 ps        +0.9 ps
setup at global route, repaired      -82.0 ps        -77.9 ps        -2.9 ps
ends short of 10 ps there            177             498             1
setup after routing and the ECO      -63.3 ps        not finished    +11.5 ps
total negative setup                 -182 ps                         0
hold at FF after the ECO             +5.5 ps                         +10.1 ps
both levels, latest and skew         389.7, 86.5                     390.2, 62.7 (flow)
port registers from the mean         46.5 ps                         33.8 ps (flow)
router violations                    0                               0
===================================  ==============  ==============  ==============

Which of the changes between top2-trial2 and top2-route4 gave most of the gain was not measured:
the line-rate RTL, the outline 1.3% larger and the small and late gate steps came together in one
run.
The flow's clock figures count the derates, and the own check over both levels (which does not)
is the one that judges the tree.

The scan chain's end and run top2-route5
----------------------------------------

Sign-off's crossing check failed top2-route4 (run top2-signoff4, stopped after its first checks):
scan chain 0 ended on ``u_reg_port.u_handshake.u_core_sync.meta[0]``, the first stage of a
synchronizer. The flow keeps such a flop off a chain's end, but matched its name as the netlist
writes it, and the database escapes the index (``meta\[0\]``). The floorplan checks had the same
blind spot. After the fix (commit ab71cef, review row TL-15) the top's floorplan check fails
top2-route4's final DEF on exactly that chain, and passes the new layout.

Run top2-route5 is ``make top2-eco top2-gds THREADS=4`` on commit a38537b in a build folder of
its own (38 minutes, the lane rebuilt beside it with the same DEF, netlist and parasitics as run
lane5). Chain 0 is stitched differently from the placement on, and the layout came out a little
worse than top2-route4 with the same tree steps (the same four launch registers moved, the same
gate lost its buffers):

===================================  ==============  ==============
figure (SS unless named)             top2-route4     top2-route5
===================================  ==============  ==============
setup after the tree (estimate)      +0.9 ps         -1.7 ps
ends short of 10 ps at global route  1               15
setup after routing and the ECO      +11.5 ps        -2.0 ps, 1 end
hold at FF after the ECO             +10.1 ps        +10.1 ps
both levels, latest and skew (flow)  390.2, 62.7     397.9, 68.1
port registers from the mean (flow)  33.8 ps         34.8 ps
router violations                    0               0
===================================  ==============  ==============

The one end that misses is an SRAM read of the counter cache's tags (``ctr_tag0``) through the
tag compare into the enable of the line-state gate of field 3. Since the split that gate stands
among its registers, and the path keeps only the gate's 80 ps setup after the SRAM's read.

Whole sign-off of top2-route5
-----------------------------

Run top2-signoff5 was ``signoff run signoff/iowaite_ime_2lane.toml -j 8 --record`` on commit
a38537b, on the layout of top2-route5 and the lane's run lane-signoff5, which took 1 hour 57 minutes (the faults check, which ran last, 32 minutes). It gave SIGNOFF FAIL: 24 checks pass, mutants, slack, clocks, sdc and faults fail, and goals stays open. The record check wrote 17 figures to ``runs/signoff.csv``.

=============  ========  ===========================================================================
check          verdict   figure or cause
=============  ========  ===========================================================================
slack          open      setup -1.7 ps at func SS on 1 of 28,832 ends (``ctr_tag0`` read into the
                         enable of ``g_state_field[3].u_state_cg``), hold +6.4 ps at FF in both modes
clocks         fail      only on its pending row for the port registers, which no longer miss
sdc            fail      only on its pending row for the lanes' derate, which the reason under
                         ``[timing]`` now covers
mutants        error     the flush-with-fills testbench, added as an extra bench, reads the design's
                         hierarchy and does not build in the mutant build; without it run
                         top2-mutants5 passes (29 of 30, 17 of 20)
goals          open      line rate 5.02 cycles a line against 5.0; the die (53,807 um2) and the read
                         release (6 cycles) pass
faults         fail      28 of 32 caught; m9_replay_waits_for_fill and tl7_prefetch_two_deep pass every
                         bench run, and tl7_stream_next_line_only and lr3_release_behind_pad fail the
                         workload run only at the other seed
crossings      pass      the scan chains no longer end on a synchronizer's first stage
levels         pass      the lane's run lane-signoff5 passes on the same GDS and RTL
others         pass      lock, design, bench, coverage, gatesim, size, equiv, rtl, structure,
                         placement, macros, grid, routing, power, ir (1.98% VDD, 1.81% VSS), drc (114
                         of 570 windows), lvs, corners, parasitics, electrical, constrained,
                         exceptions
=============  ========  ===========================================================================

The two rows whose items now pass were taken out of ``signoff/pending``, the flush-with-fills
testbench left the extra benches, the two faults that moved to the other seed are named with it,
and the setup miss and the two faults that no run catches are listed with their figures.

Layout of the late direct fills
-------------------------------

Run top2-route6 is ``make top2-gds THREADS=4`` on the RTL of the late direct fills (commits
41db969 and 462e5e0, 76,378 cells and 12,854 flops from synthesis), with two flow changes that
this section explains. The release runs rebuild the same layout from a clean checkout.

The first tree of that RTL gave the write buffer's 16 registers behind ``u_pw_cg`` a clock slew of
387 ps at SS. The small-gated-group step had taken the buffers out from behind that ICGx1, whose
registers stand up to 75 um from it. A gate now drives its registers directly only when every one
lies within 20 um of it (commit a76c83d). In this layout no gate meets that, so none is flattened.

The ECO gained a step for SRAMs that launch late: on the extracted wires, a macro more than 10 ps
after the registers' mean whose worst launched end is within the setup margin moves its clock
buffer one level up the tree, if its own inputs keep the margin (commit 940b528). On the database of
top2-route5 it moved ``ctr_tag0`` (30 ps after the mean), and the gate enable that missed by 2.0 ps
read +2.1 ps before any reroute. In top2-route6 no macro qualifies. A wider step was tried first
and dropped. It sized every clock buffer whose registers came more than 15 ps after the mean of
both levels to the size nearest that mean. It sized 351 leaf buffers (BUFx4 and BUFx8 to
BUFx12f), the larger footprints left an overflow of 1,873 in the incremental route, and the gate
enable then read -8.1 ps, since the macros' buffers were already at their fastest size and the
rest of the tree moved early round them. That run was stopped in its route.

===================================  ==============  ==============
SS unless named                      top2-route5     top2-route6
===================================  ==============  ==============
setup at the tree stage              not kept        -42.6 ps (reset register to ``fe_req_ready``)
setup at global route                not kept        -19.9 ps (``cx_send`` to the command queue)
setup after detailed route           -8.4 ps         -3.0 ps
setup after the ECO's repair rounds  not kept        +10.9 ps
setup, final                         -2.0 ps         +10.4 ps
hold at FF, final                    +10.1 ps        +8.7 ps
clock over both levels (flow)        334 to 398 ps   308.6 to 395.6 ps, spread 86.9 ps
===================================  ==============  ==============

The flow's clock report times the lanes by their models, so its spread is not the own check's.
The tree over both levels still misses 380 ps and 60 ps at SS in the flow's own figures.

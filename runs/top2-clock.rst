The two-lane top's clock tree after routing
===========================================

In run top2-route2 the top's tree left the clock-tree stage with its registers between 287 and 327 ps
at SS, and came out of routing between 310 and 420 ps. Over both levels the spread was 116 ps
(the plan allows 60), the latest sink 420 ps (380 allowed), and the port registers lay up to 67 ps
from the mean. Most of the setup miss at SS followed from it: in the worst 80 paths the clock took
40 to 170 ps from the data, while logic took 290 to 370 ps of the 709 ps period.

Cause
-----

We timed every cell of the tree three ways on the same database: on the clock-tree stage's estimate,
on a global route, and on the extracted routed wires. The estimate was 24.6 ps early at a cell's
input on average (standard deviation 15.4 ps, 67 ps at most), the global route 4.8 ps (9.9 ps). The
error grew with the depth of a branch, about 12 to 17 ps a level, so the gated branches, a clock gate
and three levels of buffers behind it, came out latest. Estimates that read the extraction rules
(the layout tool's forecast) were no closer (34.3 ps early).

The worst single net was a trunk net of the tree, priced on M6 and M7, that crosses lane 0. The
router took it round the lane on M4 and M5:

====================================  ==============  ==============
clknet_3_0__f_core_clk                estimate        routed
====================================  ==============  ==============
length (bounding box 177 um)          --              277 um (M4 96, M5 124, M6 17)
load                                  42.0 fF         72.5 fF
stage to clkbuf_leaf_1_core_clk       49.8 ps         104.2 ps
====================================  ==============  ==============

A routed tree also spread this way when the layout tool's own tree repair evened it out, on the
routed database and on a global route: both rounds were undone (skew 142.7 to 160.1 ps routed, 101
to 105 ps on the global route), so that repair is not used.

Fixes
-----

Each run below took the clock-tree stage, routing and the ECO of the frozen RTL from the placement of
top2-route2 (4 threads). The figures are the ECO's own timing at SS and the two-level clock report.

=============  ============================================  =========  ==========  ========  ==========
run            change                                        setup ps   total ps    spread    latest ps
=============  ============================================  =========  ==========  ========  ==========
top2-route2    before                                        -70.2      -4,430      116.4     420.2
top2-clock1    trunk nets held to M6 and M7                  -57.0      -1,827      96.3      405.4
top2-clock2    and clock gates copied by the tree builder    -75.8      -9,117      57.8      357.2
top2-clock3    and repair closing the ends within reach      -70.9      -272        56.1      355.2
top2-clock4    and enable launch registers up a level (25)   -33.3      -130        61.6      359.2
top2-clock5    as clock4, no earlier than 20 ps before mean  -35.2      -1,375      66.5      365.6
top2-route3    as clock5 without copied gates                -63.3      -182        86.5      390.1
=============  ============================================  =========  ==========  ========  ==========

Holding the trunk to the clock layers and closing the ends within reach both stay. Copied clock
gates halved the spread, since one gate no longer drives registers spread over 120 um through a
subtree of three levels, but the equivalence proof gave no answer on the copied netlist (2,717
registers without a partner, 30 minutes, with the copies allowed, with the gates taken as enables
and with the resets named; the same netlist without copies was proved in under a minute). The
sign-off command's own equivalence check passed on the copied layout (89 s). Without copies, the
step that moves enable launch registers finds none to move: the registers of ``u_write_buffer.dq_rd``
already sit 8 ps before the mean at the clock-tree stage's estimate, and one level up would take them 41 ps before it.

top2-route3 is the layout that the flow now builds. Its misses at SS (7 ends):

================================  ======================  ========  ========  ========
end                               start                   slack ps  skew ps   logic ps
================================  ======================  ========  ========  ========
u_write_buffer.u_d_cg.u_icg/ENA   u_write_buffer.dq_rd    -63.3     -145.6    309.0
u_lookup.e_state[2]               u_lookup.st_index[5]    -34.8     -39.1     408.2
u_request.u_wd0_cg.u_icg/ENA      fe_wdata_valid          -19.7     -153.5    78.3
u_write_buffer.u_line_cg.u_icg    u_write_buffer.dq_rd    -12.7     -91.4     292.6
================================  ======================  ========  ========  ========

Three of the four are clock-gate enables, whose gate stands 90 to 150 ps earlier in the tree than
the registers behind it. They need the gate nearer its registers (copies that the equivalence proof
accepts, or placement that keeps a gate's registers together), or less logic ahead of the enable,
which the frozen RTL does not allow. Hold stays met (+5.5 ps at FF), and the shift mode keeps +39.1 ps
of setup at SS.

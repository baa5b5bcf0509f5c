===============================
iowaite-ime integration notes
===============================

iowaite-ime is delivered as a hard macro for one DDR5 subchannel. It is placed in the channel's
fixed slot between the request front end (west) and the DRAM scheduler (east), with its register
port and scan on the south edge and its clock entering at the northeast corner, where the channel
clock leaves the PHY. Release 2.0 is the two-lane grade, built to carry one line every five cycles.
Its top level ``iowaite_ime_2lane`` is the RTL top ``iowaite_ime`` built with ``IME_LANES=2``, and it
contains the hardened AES lane ``ime_aes_lane`` twice, as ``u_keystream.u_lane[0]`` and
``u_keystream.u_lane[1]``. The top routes on M1 to M7 and leaves M8 and M9 to the chip grid. The
lanes route on M2 to M5 under the top's wires. Release 1.0, the one-lane block hardened flat, is
described at the end (section Release 1.0 block).

Release 2.0 is built from commit beab582 and is not signed off. The figures come from its release
runs, made from a clean clone of that commit: the lane's whole sign-off run release2-lane, the top's
whole sign-off run release2-top and the project's own checks over both levels, run release2-checks,
all from one ``make signoff-2lane``. The lane passes its sign-off and its release bars. The top's
sign-off fails on the clock-pin slew of 14 registers (100.0 ps at TT against 60 ps), and the own
checks fail on the clock tree over both levels and on two input hold paths of the top's timing
model. Every miss stands in the pending list with its figure, and the release notes give them all.
Each table names the run that made it. The tables between the ``figures`` comments are written by
``scripts/integration_figures.py`` from the build folder that ``make signoff-2lane`` fills. After
a new ``make signoff-2lane``, one command renews every table of release 2.0 with the names that
the new runs get in the run table::

   python3 scripts/integration_figures.py --two-lane --build build --layout-run release2-top \
       --run release2-checks --signoff-run release2-top --lane-run release2-lane

``--layout-run`` names the top's routed layout, ``--run`` the project's checks over both levels,
``--signoff-run`` the top's sign-off and ``--lane-run`` the lane's sign-off.

Main has moved on from release 2.0 by the mends of seven faults at the ports, and its layouts are
rebuilt from the RTL of commit 3ef23d8 (layouts lane16 and top2-route16). The top's whole sign-off
on them (run top2-signoff16b) is open on two listed rows, the clock-pin slew of 7 registers (91.8 ps
at TT against 60) and the worst line-rate run (5.07 cycles a line). Setup is met by 17.9 ps at func
SS and hold by 8.3 ps at FF, the port registers lie within 26.7 ps of the mean clock arrival, and
the lane passes (run lane-signoff16). Over both levels the clock reaches its latest sink at 389.4 ps
with 62.5 ps of skew at SS (run checks2-16). The tables below stay those of release 2.0, and section
Line rate and read release gives the rate of main.

Outline
=======

The top is a rectangle of 183.168 um x 293.760 um around a core of 178.848 um x 289.440 um, with a
margin of 2.16 um on each side. It is the largest die that the specification's area goal allows on
the placement grid, as derived in the specification, section Two-lane size. The abstract's origin is
the lower left corner of the outline (``SIZE 183.168 BY 293.76``, ``FOREIGN iowaite_ime 0 0``), and the
GDS top cell has the same origin and extent. The block must be placed unmirrored (R0), because the
pin edges follow the data flow: front end on the west, scheduler on the east.

Note that the views of release 2.0 are files named ``iowaite_ime_2lane``, but the cell that they
define is ``iowaite_ime``, as in release 1.0 (the LEF macro, the Liberty cell, the netlist module and
the GDS top cell). One chip library can therefore hold only one of the two releases.

The two lanes stand side by side in the logic band, above the key macros. In run release2-top
lane 0 is placed unmirrored at (26.352, 92.880) and lane 1 mirrored about the y axis at
(104.544, 92.880), so that both pin edges face the keystream logic between them. The top's GDS
contains the layout of both lanes. The 17 SRAM macros are empty cells there, to be filled from
their GDS.

Pins
====

West and east pins alternate between M4 and M6 along the logic band, and the south pins are on M5
along the whole south edge. The table gives the pitch between neighbouring pins of one layer and the
shape of a pin, its width along the edge and its depth into the block. The abstract blocks M1 to M7
over the whole outline, so the chip's wires must reach each pin from outside the outline on the
pin's own layer.

.. figures: top2-pins

From the routed layout of run release2-top, written by ``scripts/integration_figures.py``.

========  =====  ====  ===========================  ==========  ==================  ==============================================
Edge      Layer  Pins  Centres along the edge (um)  Pitch (um)  Width x depth (um)  Groups
========  =====  ====  ===========================  ==========  ==================  ==============================================
west      M4     314   90.6 to 226.7                0.192       0.024 x 0.084       fe_rsp 171, fe_wdata 114, fe_req 29
west      M6     309   90.6 to 226.7                0.192       0.032 x 0.069       fe_wdata 177, fe_rsp 100, fe_req 32
east      M4     290   90.6 to 226.7                0.192       0.024 x 0.084       sched_wdata 133, sched_rdata 132, sched_cmd 25
east      M6     287   90.6 to 226.7                0.192       0.032 x 0.069       sched_rdata 135, sched_wdata 126, sched_cmd 26
south     M5     151   3.4 to 169.9                 0.192       0.024 x 0.084       register port 85, scan 66
north     M5     2     177.2 to 177.4               0.192       0.024 x 0.084       clock and reset 2
top face  M7     33    straps across the block                  0.544 wide          supply 33
========  =====  ====  ===========================  ==========  ==================  ==============================================

.. end of figures

The port list, the widths and the protocols are those of release 1.0 and are given in the interface
specification. The clock and reset pins are:

.. figures: top2-clock-pins

From the routed layout of run release2-top, written by ``scripts/integration_figures.py``.

==============  =====  =====  ===========  =============
Pin             Edge   Layer  Centre (um)  Shape (um)
==============  =====  =====  ===========  =============
``core_clk``    north  M5     x = 177.372  0.024 x 0.084
``core_rst_n``  north  M5     x = 177.180  0.024 x 0.084
``reg_clk``     south  M5     x = 138.588  0.024 x 0.084
``reg_rst_n``   south  M5     x = 143.388  0.024 x 0.084
==============  =====  =====  ===========  =============

.. end of figures

Clocks
======

``core_clk`` (709 ps) enters on M5 at the north edge, 5.8 um from the northeast corner. A trunk on
M6 and M7 runs from there to the centre of the logic band. The top's clock gates sit at their
registers, and each lane's ``clk`` pin is fed from a trunk net through a chain of strong buffers.
``reg_clk`` (10 ns) enters on the south edge and clocks only the handshake side of the register
port. The two clocks are asynchronous. In scan shift both run at 10 ns.

The first table gives the tree as built over both levels. Insertion, mean, skew and the offset of
the port registers from the mean come from the project's clock-tree check, which times both levels'
netlists and parasitics flat, without OCV, at every register and SRAM clock pin of the top and of
both lanes. It allows 380 ps, 60 ps and 35.5 ps. The sign-off mean is sign-off's figure over the
top's registers, with the lanes timed by their models. The model column is what the top's timing
model states as the clock-tree paths of ``core_clk`` at the pin's transition.

.. figures: top2-clocks

From run release2-checks, with the mean arrival from run release2-top, written by
``scripts/integration_figures.py``.

======  ============================  =========  =========  ===================  ==================  ==============  ============  =========
Corner  core_clk, all registers (ps)  mean (ps)  skew (ps)  port registers (ps)  sign-off mean (ps)  model (ps)      reg_clk (ps)  skew (ps)
======  ============================  =========  =========  ===================  ==================  ==============  ============  =========
SS      313.4 to 395.1                344.5      81.7       43.9                 351.9               300.9 to 398.5  89.4 to 95.7  6.2
TT      239.8 to 300.0                260.6      60.2       27.8                 267.5               231.2 to 302.6  63.5 to 68.6  5.2
FF      196.7 to 251.5                213.9      54.8       19.6                 220.5               190.2 to 253.8  49.2 to 53.9  4.7
======  ============================  =========  =========  ===================  ==================  ==============  ============  =========

.. end of figures

In run release2-checks the tree misses the check's insertion and skew limits at SS and its skew
limit at TT, which the pending list records. The earliest and the latest sinks are the MAC cache's
two data macros, whose clock buffers hang on different branches, and the reset synchronizer's first
stage stands 43.9 ps from the mean there. Sign-off passes its port-register check at every corner,
over the top's registers alone (24.8 ps at SS). Fourteen registers of the MAC cache see a clock slew
of 100 ps at TT, the one check that the top's sign-off fails. A chip that times the block from its model will see
the latest register as late as the model column says.

Each lane has its own tree from its ``clk`` pin on M4 and M5 to its 3,453 registers. The top's tree
reaches each lane's clock pin earlier than its leaves by the lane's insertion, so that the
registers of both levels share one mean. The next table gives that split. The lane clock pins'
arrival is the top's tree, read from the top's views. The lane tree is the clock-tree path that the
lane's model states at the pin's transition, and the lane's own mean is the mean arrival in the
lane's sign-off, which drives its clock port through the boundary driver. The lane registers are
those of both lanes flat in the top, and the share is the lane's own mean over their mean.

.. figures: top2-lane-clock

From run release2-checks, with the lane's own mean from run release2-lane, written by
``scripts/integration_figures.py``.

======  ====================  =====================  ====================  ===================  ===============  ============
Corner  lane clock pins (ps)  lane tree, model (ps)  lane's own mean (ps)  lane registers (ps)  their mean (ps)  lane's share
======  ====================  =====================  ====================  ===================  ===============  ============
SS      159.1 to 166.2        144.2 to 182.7         184.9                 317.2 to 345.0       338.0            55%
TT      120.4 to 126.5        110.5 to 140.3         137.8                 239.8 to 262.8       255.4            54%
FF      98.5 to 103.7         91.5 to 117.1          112.0                 196.7 to 217.0       209.2            54%
======  ====================  =====================  ====================  ===================  ===============  ============

.. end of figures

About half of a lane register's clock delay is therefore spent inside the lane, and that part
follows the lane's model. The chip balances the block as one macro at its ``core_clk`` pin.

Port timing
===========

Port budgets count from the mean clock arrival at the block's registers, not from the clock pin.
A port path then runs from a register at the mean arrival on one side to a register at the mean
arrival on the other. The external delay is what the neighbour may use. The block's share is the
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

The external minimum delay is 0 on all ports, and hold is met with 8 ps of uncertainty. Inputs are
timed with a BUFx4 driver, west outputs with a 10 fF load and the other outputs with 4 fF. Each west
and east port is registered at the edge in the top, with only buffers between the register and the
pin. No port reaches a lane.

The table gives, for each side, the slack of the port path with the least slack against these
budgets. It is read from the top's delivered netlist, parasitics and functional constraints, with
the lanes linked to their timing models, as the chip reads them. The top's timing model agrees with
each of these paths within 3.7 ps at SS, 1.9 ps at TT and 0.8 ps at FF (run release2-checks), and the
readback fails on the two input hold paths at SS that differ by more than its 3.0 ps.

.. figures: top2-ports

From run release2-checks, written by ``scripts/integration_figures.py``.

=====  ======  ======  ==============================  ==============================  =============================  ============================
Side   Budget  Corner  Input setup (ps)                Output setup (ps)               Input hold (ps)                Output hold (ps)
=====  ======  ======  ==============================  ==============================  =============================  ============================
west   320 ps  SS      +23.5 (``fe_wdata_valid``)      +40.9 (``fe_req_ready``)        +34.2 (``fe_wdata_strb[18]``)  +72.8 (``fe_rsp_data[152]``)
east   285 ps  SS      +84.8 (``sched_rdata_valid``)   +70.2 (``sched_wdata_valid``)   +37.0 (``sched_rdata[241]``)   +43.6 (``sched_cmd_id[1]``)
south  5 ns    SS      +4651.6 (``reg_addr[15]``)      +518.4 (``reg_rdata[15]``)      +32.4 (``reg_wdata[4]``)       +129.9 (``reg_ack``)
west   320 ps  TT      +121.1 (``fe_wdata_valid``)     +119.2 (``fe_req_ready``)       +22.2 (``fe_wdata_strb[21]``)  +54.4 (``fe_rsp_data[29]``)
east   285 ps  TT      +177.6 (``sched_rdata_valid``)  +159.0 (``sched_wdata_valid``)  +21.9 (``sched_rdata[184]``)   +25.6 (``sched_cmd_id[1]``)
south  5 ns    TT      +4755.7 (``reg_addr[15]``)      +572.1 (``reg_rdata[15]``)      +21.0 (``reg_wdata[4]``)       +88.5 (``reg_ack``)
west   320 ps  FF      +166.4 (``fe_wdata_valid``)     +160.1 (``fe_req_ready``)       +11.6 (``fe_req_addr[9]``)     +37.6 (``fe_rsp_data[29]``)
east   285 ps  FF      +220.6 (``sched_rdata_valid``)  +203.2 (``sched_cmd_valid``)    +12.0 (``sched_rdata[58]``)    +14.6 (``sched_cmd_id[1]``)
south  5 ns    FF      +4813.0 (``reg_addr[15]``)      +602.5 (``reg_rdata[15]``)      +11.0 (``reg_wdata[4]``)       +64.5 (``reg_ack``)
=====  ======  ======  ==============================  ==============================  =============================  ============================

.. end of figures

The block's worst setup path is not a port path. It runs inside the MAC unit, from the H-power
input registers to the accumulator, and sign-off reads it at +10.9 ps at func SS (run
release2-top), the project's flat check at +10.4 ps.

The constraints name one register as the reference of the mean arrival (``-reference_pin`` in the
delivered SDC). Sign-off picks its reference in each corner alone, and the clock reconvergence
credit between that register and a port's register moves the port's slack by tens of
picoseconds, so sign-off's port slacks differ from the ones above. The timing models do not depend
on the choice, since their arcs count from the clock pin.

Using the timing models
-----------------------

The top's Liberty models (SS, TT and FF, one file each) are each written in a session of their own
from the functional constraints, without the boundary driver, so no driver delay is counted twice.
They carry the 5% OCV of both levels in every arc, so the chip must not derate the block's instance
again. They carry no clock uncertainty, which the chip applies itself. Insertion is given as the
clock-tree paths of each clock pin and is nominal.

Exceptions that end at a pin are not held in the models, which makes their arcs as tight as plain
paths. This touches ``scan_out`` (bounded to one period in functional mode), the reset ports (which
reach only the reset synchronizers) and ``reg_rdata``. The last also has an arc from ``core_clk``,
because the core holds the read data. The register port's handshake keeps that data stable, so the
chip treats ``core_clk`` to ``reg_rdata`` as an asynchronous crossing. Shift mode has no model: the
chip times it flat, from the netlist, the SPEF and the shift-mode SDC (the shift-mode readback
passes at SS, TT and FF in run release2-checks).

The hardened lane
=================

The top's views already contain the lanes, so the chip needs the lane's views only to time
the top flat from its netlist, whose two lane instances are black boxes, or to check the lane's
layout. ``make lane-views`` writes them into ``build/lane/views`` from the lane's routed database.

=============================  ====================================================================
File                           Contents
=============================  ====================================================================
``ime_aes_lane.gds``           Layout of the lane, standard cells included, 52.272 um x 114.480 um
``ime_aes_lane.lef``           Abstract on M1 to M6: 433 signal pins on M4 along the east edge, M1
                               to M5 blocked, supply straps on M6 as the supply pins
``ime_aes_lane.v``             Final netlist with the lane's six scan chains stitched
``ime_aes_lane_SS.lib``,       Timing models at SS (0.63 V, 100 C), TT and FF, functional mode, each
``_TT.lib``, ``_FF.lib``       written in a session of its own
``ime_aes_lane_SS.spef``,      Parasitics of the lane's final layout, one file a corner
``_TT.spef``, ``_FF.spef``
``ime_aes_lane_func.sdc``,     The lane's constraints in the functional and the scan-shift mode
``ime_aes_lane_shift.sdc``
=============================  ====================================================================

The lane's 5% OCV is applied once, in its timing models. They are written from the routed lane
under its own constraints, so each clock-to-output arc is already scaled by 1.05 (late) and 0.95
(early), and each input check is raised to what the lane's derated timing needs. The top's
constraints (``constraints/iowaite_ime_common.sdc``) therefore set the cell-delay derate of the lane
models to 1.0 and derate only the top's own cells and wires by 5% and the SRAM macros by 10%. A chip
that times the top flat from its netlist must read the lane's models the same way. The reasons and
the comparison with flat timing are in the run record "OCV counted once on the lanes' timing views".
Timed flat over both levels, the lane's cells take the top's 5%. The project's boundary check
compares both ways at every data pin of both lanes, and in run release2-checks the views are never
more than 1.2 ps more optimistic than flat.

Power
=====

Supply pins and grid
--------------------

The top's grid runs from the cell rails on M1 and M2 through straps on M5 and M6 to straps on M7
across the whole block, and the M7 straps are the top's supply pins. The block has no shape on M8
or M9, and the chip's M8 straps must cross every M7 strap of their rail and feed it through vias at
the crossings. Inside the top, each lane's supply pins are its M6 straps, which run east to
west under the top's M7 straps and are fed through vias at every crossing.

.. figures: top2-supply

From the abstracts of runs release2-top (top) and release2-lane (lane), written by
``scripts/integration_figures.py``.

=====  ================  ===  =====  ======  ===========  ==========  ==========  ====================
Level  Outline (um)      Net  Layer  Straps  Direction    Width (um)  Pitch (um)  Extent
=====  ================  ===  =====  ======  ===========  ==========  ==========  ====================
top    183.168 x 293.76  VDD  M7     16      north-south  0.544       10.800      x = 8.376 to 170.920
top    183.168 x 293.76  VSS  M7     17      north-south  0.544       10.800      x = 7.288 to 180.632
lane   52.272 x 114.48   VDD  M6     21      east-west    0.288       5.400       y = 1.833 to 110.121
lane   52.272 x 114.48   VSS  M6     21      east-west    0.288       5.400       y = 1.449 to 109.737
=====  ================  ===  =====  ======  ===========  ==========  ==========  ====================

.. end of figures

Static IR drop
--------------

The limit of 3% a rail covers the whole path from the bumps to the cells, and the drops of the
levels add. The specification shares it out as 2.0% for the top (from its M7 pins to its own cells
and to the lanes' M6 pins) and 1.0% for a lane (from its M6 pins to its cells). Sign-off measures
each level with ideal supplies on its supply pins, at TT with the workload run's activity and
1.5 mW for each SRAM macro. The table adds the two levels' worst drops, although the top's worst
spot lies at an SRAM and not at a lane, and leaves the rest to the chip's grid and bumps.

.. figures: top2-ir

From runs release2-top (top) and release2-lane (lane), written by
``scripts/integration_figures.py``. The top's figures are estimates, since its SRAMs are taken at
1.5 mW each.

====  ===============  =========  ==============  ==========  ===========  ======================
Rail  Top              Top share  Lane            Lane share  Both levels  Left to the chip of 3%
====  ===============  =========  ==============  ==========  ===========  ======================
VDD   1.98% (13.8 mV)  2.0%       0.29% (2.0 mV)  1.0%        2.27%        0.73% (5.1 mV)
VSS   1.81% (12.7 mV)  2.0%       0.25% (1.7 mV)  1.0%        2.06%        0.94% (6.6 mV)
====  ===============  =========  ==============  ==========  ===========  ======================

.. end of figures

The grid was sized before routing from the IR runs on the clock-tree database (run record
"Two-lane top: IR drop at two-lane activity"), which gave the top 1.27% on VDD with uniform
activity. Sign-off's figure on the final netlist, with the workload's activity, is the one that
counts, and it takes nearly the whole of the top's share.

Power as built
--------------

Power is taken at TT from the testbench's runs on the final netlists of both levels, with
extracted parasitics. The standard cells of the top and of each lane are given apart, and the
targets (idle at most 15% and 30% load at most 45% of full load) count the standard cells of both
levels. The 17 SRAM macros are given apart again. Their figure is their timing views' figure plus
the allowance of 1.5 mW each that the sign-off configuration adds, so it and the block's total are
estimates.

.. figures: top2-power

From run release2-checks, written by ``scripts/integration_figures.py``. Figures marked * are
estimates resting on the typical-only SRAM views.

========================  ========  ===========  ===========  ===================  ============  ============================  ===========  ==========
Load                      Top (mW)  Lane 0 (mW)  Lane 1 (mW)  Standard cells (mW)  Of full load  Macro views + allowance (mW)  Macros (mW)  Block (mW)
========================  ========  ===========  ===========  ===================  ============  ============================  ===========  ==========
full load (workload run)  35.26     29.45        29.46        94.16                100.0%        69.1 + 25.5                   94.6*        188.8*
30% load (load30 run)     15.65     8.80         9.08         33.53                35.6%         67.4 + 25.5                   92.9*        126.5*
idle (idle run)           6.50      0.73         0.73         7.96                 8.5%          66.7 + 25.5                   92.2*        100.1*
========================  ========  ===========  ===========  ===================  ============  ============================  ===========  ==========

.. end of figures

Resets
======

``core_rst_n`` is the subchannel reset and must reach the front end and the scheduler as well, so
that no transfer crosses it. ``reg_rst_n`` resets the register requester with the block's register
side. Both are active low and may be asserted asynchronously, and each must be held for at least
50 ns (5 ``reg_clk`` cycles and 70 ``core_clk`` cycles). Both clocks must run during a reset, because
each reset is released through a synchronizer. After ``core_rst_n`` rises, ``fe_req_ready`` rises
within 100 core cycles. The outcomes at the ports are given in the interface specification, section
Resets. The lanes have no reset of their own: their ``rst_n`` comes from the top's synchronized core
reset, so the rules above cover them.

A core reset loses the dirty counter and tag lines held in the block. Before a planned reset:

1. stop sending requests from the front end,
2. read STATUS until idle is 1,
3. write 1 to CTRL.FLUSH and read it until it returns 0,
4. let the scheduler finish its queued writes,
5. assert ``core_rst_n``.

After the reset, write CTR_BASE and MAC_BASE, load the keys and set them valid before traffic
resumes. A reset without a completed flush loses the memory written before it, and the keys must
then be new, because the old ones would repeat counter values already used.

Registers and keys
==================

The register map, the key programming sequence and the key change are given in the interface
specification, sections Register map and Key programming. At two lanes the ID register reads
32'h494D_4502. A key is changed for one key ID while other IDs carry traffic. Data written under the
old key reads back poisoned under the new one, so data that must survive is copied to another key
ID first.

Scan
====

The block has 32 scan chains, chain n running from ``scan_in[n]`` to ``scan_out[n]``. Chain 0 holds
the ``reg_clk`` domain. Chains 1 to 12 pass through the lanes, each through one of a lane's six
chains, and the top's own core flops are on chains 13 to 31. A lane chain is a whole block chain,
so the top adds no flop to it. The lengths below are those of the final netlists, and the project's
scan check shifted through every chain.

.. figures: top2-scan

From run release2-checks, written by ``scripts/integration_figures.py``.

========  ============  =========================  ===========  =============
Chains    Clock         Flops in                   Lane chains  Flops a chain
========  ============  =========================  ===========  =============
0         ``reg_clk``   top                                     62
1 to 6    ``core_clk``  ``u_keystream.u_lane[0]``  0 to 5       575 or 576
7 to 12   ``core_clk``  ``u_keystream.u_lane[1]``  0 to 5       575 or 576
13 to 31  ``core_clk``  top                                     673 or 674
0 to 31                                                         19,756 in all
========  ============  =========================  ===========  =============

.. end of figures

In shift mode ``scan_en`` and ``test_mode`` are 1 and both clocks run at 10 ns. ``scan_en`` opens every
clock gate of both levels, and ``test_mode`` passes both resets straight to the registers. In
functional mode both pins must be tied to 0. The chain order comes from the layout, so patterns
are generated on the delivered netlists of both levels. The scan flops have an inverted output
only, so a chain may invert its data, and the netlists give the polarity of each.

Line rate and read release
==========================

At two lanes the block is built to sustain one line every five cycles, reads and writes combined,
which is 18 GB/s at 1.41 GHz, 80% of the subchannel's peak. The read release is counted from a
line's last beat on ``sched_rdata`` to its first beat on ``fe_rsp_data``, with counter and MAC cache
hits and nothing older pending. Both come from the testbench's runs in sign-off, the line rate
from the workload run and the release from the release run.

.. figures: top2-bench

From run release2-top, written by ``scripts/integration_figures.py``.

===========================  =========  ========  =====================  ======
Figure                       Goal       Measured  Over the bench's runs  Result
===========================  =========  ========  =====================  ======
cycles a line, workload run  at most 5  4.95      4.95 to 5.02           met
read release, cycles         at most 8  6         6 to 6                 met
===========================  =========  ========  =====================  ======

.. end of figures

The line rate misses its goal by a little. Sign-off judges the workload run at seed 1 (4.98 cycles
a line) and the worst of the runs at seeds 1, 3 and 33 (5.07 at seed 33). Over seeds 1 to 80
of that run the mean is 5.012 and the worst 5.07. The project's line-rate testbench reads at worst
5.090 for the interface specification's workload (run line-rate15) and, for full-line reads and
writes under two keys, means of 5.038 to 5.043 and at worst 5.159 over 2,000 seeds where the
front end's six places are shared by requests and write beats (run line-rate16, run record "Line
rate at two lanes with six front-end places shared by requests and write beats"). The tail is thin,
since 99.9% of those runs stay within 5.146. A chip should budget 5.16 cycles a line, 17.5 GB/s at
1.41 GHz. A stream of
full-line writes alone and reads with returns spread over 24 to 90 cycles each run at 5.00, and
requests whose metadata lines crowd one set of a cache take no longer than they would one at a
time (design review row P-2). The release assumes the interface specification's shortest read return.
A scheduler that returns reads faster is still served correctly, but later.

SRAM paths
==========

The 17 SRAM macros have typical-only timing views. The constraints derate them by 10% at every
corner, twice the cells' OCV, so every slack on a path into or out of a macro is an estimate. At
SS the worst path out of the SRAMs is the block's worst path, the tag read into a clock gate's
enable described under Port timing.

.. figures: top2-sram

From run release2-checks, written by ``scripts/integration_figures.py``. Every figure is an
estimate, since the SRAM views are typical only.

======  ==========================  =========  ============================  =========
Corner  Into the SRAMs, setup (ps)  hold (ps)  Out of the SRAMs, setup (ps)  hold (ps)
======  ==========================  =========  ============================  =========
SS      +11.1                       +65.3      +15.5                         +147.4
TT      +103.8                      +33.2      +75.0                         +153.3
FF      +121.5                      +10.5      +89.1                         +156.9
======  ==========================  =========  ============================  =========

.. end of figures

The figures of release 2.0 that rest on the typical-only SRAM views, and are therefore estimates,
are: every slack into or out of a macro (the table above, and the block's worst setup path), the
macros' power and the block's total power, and the static IR drop of the top. The standard-cell
power, the scan chains and the lane's figures do not depend on them.

Hand-off views
==============

``make top2-views`` writes the top's views from its routed database into ``build/top2/views``, on the
lane's views, and ``make check2-views`` reads them back: the abstract and the GDS against the routed
layout, the ports of every view, and the models against the top's own timing with the lanes timed by
their views. In run release2-checks the readback passes but for two input hold paths at SS (section
Port timing). None of the views is kept in the repository.

=================================  ================================================================
File                               Contents
=================================  ================================================================
``iowaite_ime_2lane.gds``          Merged layout of cell ``iowaite_ime``, both lanes and the standard
                                   cells included; the SRAM macros are empty cells to be filled
                                   from their GDS
``iowaite_ime_2lane.lef``          Abstract of cell ``iowaite_ime``: outline, signal pins on M4 to
                                   M6, supply pins on M7, M1 to M7 blocked
``iowaite_ime_2lane.v``            Final netlist of the top with the scan chains stitched; the
                                   lanes are instances of ``ime_aes_lane``
``iowaite_ime_2lane_SS.lib``,      Timing models at SS (0.63 V, 100 C), TT and FF, functional mode,
``_TT.lib``, ``_FF.lib``           each written in a session of its own
``iowaite_ime_2lane_SS.spef``,     Parasitics of the top's final layout, the lanes as instances;
``_TT.spef``, ``_FF.spef``         one set of extraction rules serves all three corners
``iowaite_ime_2lane_func.sdc``,    Constraints of each mode in ps and fF, with the reference register
``iowaite_ime_2lane_shift.sdc``    of the port budgets resolved
=================================  ================================================================

Not run
=======

- Timing of the chip with the block in place, flat or from the models. The block's own checks stop
  at its pins.
- Crosstalk. Both levels are extracted without coupling capacitance.
- Dynamic IR drop and electromigration. The kit gives no current limits.
- DRC on the whole die. Sign-off's deck ran on 114 of the top's 570 windows in run release2-top,
  and 102,863 markers of rules that stock blocks also break were not judged. The SRAM macros are
  black boxes to DRC and LVS, and the top's LVS traces the lanes to their pins only. The lane's own
  LVS passes in run release2-lane.
- LVS with device extraction. The kit has no LVS deck, so the metal was traced to the cells' pins.
- Antenna checks. The kit has no antenna rules, and the abstracts carry no antenna values.
- Glitch power. The activity comes from simulation without cell delays.

Release 1.0 block
=================

Release 1.0 is the one-lane block ``iowaite_ime``, hardened flat. It was signed off at commit
0449ef1 (run signoff3, SIGNOFF PASS). The block shares the grade's RTL and now builds in a new
outline of 173.232 um x 277.020 um, around a core of 168.912 um x 272.700 um, which the
specification derives in section Outline. The tables of this section are of that outline, from the
block's whole sign-off on release 2.0's commit beab582 (run release1-again). That run passed every
check but the router's rule check, which the kernel ended for memory and which passes when run
again alone (run release1-routing), so the block is not signed off again as one whole run. After
``make signoff``, one command renews the tables, with NAME the name that the new run gets in the
run table::

   python3 scripts/integration_figures.py --build build --run NAME --signoff-run NAME

Everything that the sections above say of the two-lane top holds for this block too, except the
figures, the lanes and what follows. It has one keystream lane, and its ID register reads
32'h494D_4501. It sustains one line every ten cycles (9.99 in run release1-again).

Outline and pins
----------------

The block is placed unmirrored (R0) with its origin at the lower left corner of the outline. Signal
pins are 0.024 um wide and reach 0.084 um into the block. West and east pins alternate between M4
and M6 along the logic band, and the south pins are on M5.

.. figures: pins

From the routed layout of run release1-again, written by ``scripts/integration_figures.py``.

========  =====  ====  ===========================  ==============================================
Edge      Layer  Pins  Centres along the edge (um)  Groups
========  =====  ====  ===========================  ==============================================
west      M4     311   101.5 to 206.7               fe_wdata 152, fe_rsp 122, fe_req 37
west      M6     312   121.9 to 206.9               fe_rsp 149, fe_wdata 139, fe_req 24
east      M4     289   141.5 to 209.4               sched_rdata 137, sched_wdata 112, sched_cmd 40
east      M6     288   141.6 to 209.4               sched_wdata 147, sched_rdata 130, sched_cmd 11
south     M5     151   3.4 to 169.9                 register port 85, scan 66
north     M5     2     167.4 to 167.6               clock and reset 2
top face  M7     32    straps across the block      supply 32
========  =====  ====  ===========================  ==============================================

.. end of figures

.. figures: clock-pins

From the routed layout of run release1-again, written by ``scripts/integration_figures.py``.

==============  =====  =====  ===========  =============
Pin             Edge   Layer  Centre (um)  Shape (um)
==============  =====  =====  ===========  =============
``core_clk``    north  M5     x = 167.580  0.024 x 0.084
``core_rst_n``  north  M5     x = 167.388  0.024 x 0.084
``reg_clk``     south  M5     x = 113.052  0.024 x 0.084
``reg_rst_n``   south  M5     x = 112.092  0.024 x 0.084
==============  =====  =====  ===========  =============

.. end of figures

Clocks and port timing
----------------------

The port budgets are those of the two-lane top (section Port timing). Insertion is measured from
the clock pin to every register and SRAM clock pin, without OCV, as the timing models state it.
Skew and the offset of the port registers are those of the project's clock-tree check, which allows
60 ps and 30 ps.

.. figures: clocks

From run release1-again, with the mean arrival from run release1-again, written by
``scripts/integration_figures.py``.

======  =======================  =================  =========  ===================  ======================  =========
Corner  core_clk insertion (ps)  mean arrival (ps)  skew (ps)  port registers (ps)  reg_clk insertion (ps)  skew (ps)
======  =======================  =================  =========  ===================  ======================  =========
SS      264.2 to 326.8           303.4              44.9       20.3                 79.0 to 85.5            3.1
TT      200.5 to 247.0           231.0              33.7       15.6                 59.0 to 63.2            1.7
FF      165.4 to 202.1           190.5              27.9       14.7                 46.8 to 51.7            3.0
======  =======================  =================  =========  ===================  ======================  =========

.. end of figures

.. figures: ports

From run release1-again, written by ``scripts/integration_figures.py``.

=====  ======  ======  ==============================  ==============================  =============================  ==============================
Side   Budget  Corner  Input setup (ps)                Output setup (ps)               Input hold (ps)                Output hold (ps)
=====  ======  ======  ==============================  ==============================  =============================  ==============================
west   320 ps  SS      +44.7 (``fe_wdata_valid``)      +86.3 (``fe_rsp_valid``)        +41.6 (``fe_req_addr[3]``)     +85.8 (``fe_rsp_data[180]``)
east   285 ps  SS      +113.1 (``sched_cmd_ready``)    +72.1 (``sched_wdata_valid``)   +51.9 (``sched_rdata_valid``)  +60.0 (``sched_cmd_addr[21]``)
south  5 ns    SS      +4682.8 (``reg_addr[14]``)      +561.2 (``reg_rdata[29]``)      +29.7 (``reg_wdata[1]``)       +111.6 (``reg_rdata[31]``)
west   320 ps  TT      +140.8 (``fe_wdata_valid``)     +159.6 (``fe_rsp_valid``)       +22.8 (``fe_req_addr[3]``)     +56.7 (``fe_rsp_data[180]``)
east   285 ps  TT      +205.7 (``sched_rdata_valid``)  +164.4 (``sched_wdata_valid``)  +32.3 (``sched_rdata_id[6]``)  +38.4 (``sched_cmd_id[7]``)
south  5 ns    TT      +4777.5 (``reg_addr[14]``)      +603.7 (``reg_rdata[29]``)      +18.8 (``reg_wdata[1]``)       +76.2 (``reg_rdata[31]``)
west   320 ps  FF      +192.1 (``fe_wdata_valid``)     +199.7 (``fe_rsp_valid``)       +12.8 (``fe_req_key[0]``)      +39.7 (``fe_rsp_data[180]``)
east   285 ps  FF      +248.2 (``sched_rdata_valid``)  +216.3 (``sched_wdata_valid``)  +20.0 (``sched_rdata_id[6]``)  +25.4 (``sched_cmd_id[7]``)
south  5 ns    FF      +4829.4 (``reg_addr[14]``)      +627.8 (``reg_rdata[29]``)      +8.6 (``reg_wdata[1]``)        +55.0 (``reg_rdata[31]``)
=====  ======  ======  ==============================  ==============================  =============================  ==============================

.. end of figures

Power
-----

The block grid ends in 15 M7 straps for ``VDD`` and 15 for ``VSS``, 0.544 um wide, on a 10.8 um pitch
for each rail, which are the supply pins. The plan gave the block 1% of the 3% IR budget, and as
built it takes nearly 2%. What is left to the chip's grid and bumps is:

.. figures: ir

From run release1-again, written by ``scripts/integration_figures.py``.

====  =================  ======================
Rail  Drop in the block  Left to the chip of 3%
====  =================  ======================
VDD   1.94% (13.6 mV)    1.06% (7.4 mV)
VSS   1.82% (12.8 mV)    1.18% (8.2 mV)
====  =================  ======================

.. end of figures

.. figures: power

From run release1-again, written by ``scripts/integration_figures.py``. Figures marked * are
estimates resting on the typical-only SRAM views.

========================  ===================  ============  ============================  ===========  ==========
Load                      Standard cells (mW)  Of full load  Macro views + allowance (mW)  Macros (mW)  Block (mW)
========================  ===================  ============  ============================  ===========  ==========
full load (workload run)  49.71                100.0%        67.7 + 25.5                   93.2*        142.9*
30% load (load30 run)     18.20                36.6%         67.0 + 25.5                   92.5*        110.7*
idle (idle run)           6.27                 12.6%         66.7 + 25.5                   92.2*        98.5*
========================  ===================  ============  ============================  ===========  ==========

.. end of figures

Scan and SRAM paths
-------------------

The block has 32 scan chains. Chain 0 holds the ``reg_clk`` domain (62 flops) and chains 1 to 31 the
core domain (521 or 522 flops each), 16,216 flops in all (the project's scan check, run
release1-again). The worst setup path at func SS ends at the write data of the write buffer's mask
macro, which sign-off read at +22.0 ps (run release1-again).

.. figures: sram

From run release1-again, written by ``scripts/integration_figures.py``. Every figure is an estimate,
since the SRAM views are typical only.

======  ==========================  =========  ============================  =========
Corner  Into the SRAMs, setup (ps)  hold (ps)  Out of the SRAMs, setup (ps)  hold (ps)
======  ==========================  =========  ============================  =========
SS      +18.7                       +65.0      +38.6                         +155.7
TT      +163.0                      +32.5      +134.1                        +166.9
FF      +198.1                      +12.5      +172.8                        +171.9
======  ==========================  =========  ============================  =========

.. end of figures

The views are written by ``make views`` into ``build/views`` under the cell's own name
(``iowaite_ime.gds``, ``.lef``, ``.v``, ``_ss.lib``, ``_tt.lib``, ``_ff.lib``, ``_ss.spef`` and the
others, ``_func.sdc`` and ``_shift.sdc``), and ``make check-views`` reads them back.

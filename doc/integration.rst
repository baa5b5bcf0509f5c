===============================
iowaite-ime integration notes
===============================

iowaite-ime is delivered as a hard macro for one DDR5 subchannel. It is placed in the channel's
fixed slot between the request front end (west) and the DRAM scheduler (east), with its register
port and scan on the south edge and its clock entering at the northeast corner, where the channel
clock leaves the PHY. The block routes on M1 to M7 and leaves M8 and M9 to the chip grid.

The figures below come from run signoff3 of the run table, ``make signoff`` from a clean
checkout of commit 0449ef1, which gave SIGNOFF PASS. The same run built the hand-off views with
``make views``, read them back with ``make check-views`` and ran the project's own power and
clock-tree checks on the layout. The tables between the ``figures`` comments are written by
``scripts/integration_figures.py`` from the build folder. After ``make signoff`` on a new layout,
one command renews them with the names that the new runs get in the run table::

   python3 scripts/integration_figures.py --run signoff3 --signoff-run signoff3

Outline
=======

The block is a rectangle of 171.504 um x 274.860 um, 1.6 times taller than wide. The abstract's
origin is the lower left corner of that outline (``SIZE 171.504 BY 274.86``, ``FOREIGN iowaite_ime
0 0``), and the GDS top cell ``iowaite_ime`` has the same origin and extent. The core is inset by
2.16 um on each side. The block must be placed unmirrored (R0), because the pin edges follow the
data flow: front end on the west, scheduler on the east. The outline is derived from the frozen
netlist in the specification, section Outline.

Pins
====

Signal pins are 0.024 um wide and reach 0.084 um into the block from the outline. West and east
pins alternate between M4 and M6 along the logic band, and the south pins are on M5. The abstract
blocks M1 to M7 over the whole outline, so the chip's wires must reach each pin from outside the
outline on the pin's own layer.

.. figures: pins

From the routed layout of run signoff3, written by ``scripts/integration_figures.py``.

========  =====  ====  ===========================  ==============================================
Edge      Layer  Pins  Centres along the edge (um)  Groups
========  =====  ====  ===========================  ==============================================
west      M4     314   101.5 to 207.3               fe_rsp 146, fe_wdata 142, fe_req 26
west      M6     309   123.8 to 207.3               fe_wdata 149, fe_rsp 125, fe_req 35
east      M4     289   139.0 to 207.3               sched_rdata 139, sched_wdata 125, sched_cmd 25
east      M6     288   139.0 to 207.3               sched_wdata 134, sched_rdata 128, sched_cmd 26
south     M5     151   9.8 to 168.9                 register port 85, scan 66
north     M5     2     165.7 to 165.9               clock and reset 2
top face  M7     30    straps across the block      supply 30
========  =====  ====  ===========================  ==============================================

.. end of figures

The port list, the widths and the protocols are given in the interface specification. The clock
and reset pins are:

.. figures: clock-pins

From the routed layout of run signoff3, written by ``scripts/integration_figures.py``.

==============  =====  =====  ===========  =============
Pin             Edge   Layer  Centre (um)  Shape (um)
==============  =====  =====  ===========  =============
``core_clk``    north  M5     x = 165.660  0.024 x 0.084
``core_rst_n``  north  M5     x = 165.852  0.024 x 0.084
``reg_clk``     south  M5     x = 98.844   0.024 x 0.084
``reg_rst_n``   south  M5     x = 103.260  0.024 x 0.084
==============  =====  =====  ===========  =============

.. end of figures

Clocks
======

``core_clk`` (709 ps) enters on M5 at the north edge, 5.8 um from the northeast corner. A trunk
on M6 and M7 runs from there to the centre of the logic band, and the clock gates sit at their
registers. ``reg_clk`` (10 ns) enters on the south edge next to the register port and clocks only
the handshake side of that port. The two clocks are asynchronous. In scan shift both run at 10 ns.

The table gives the tree as built. Insertion is measured from the clock pin to every register and
SRAM clock pin, without OCV, and it is what the timing models state as their clock-tree paths. The
mean arrival is sign-off's figure over the registers. Skew and the offset of the port registers from
the mean are those of the project's clock-tree check, which allows 60 ps and 30 ps.

.. figures: clocks

From run signoff3, with the mean arrival from run signoff3, written by
``scripts/integration_figures.py``.

======  =======================  =================  =========  ===================  ======================  =========
Corner  core_clk insertion (ps)  mean arrival (ps)  skew (ps)  port registers (ps)  reg_clk insertion (ps)  skew (ps)
======  =======================  =================  =========  ===================  ======================  =========
SS      263.6 to 325.1           296.5              45.6       28.0                 99.9 to 111.9           5.4
TT      200.1 to 244.7           225.5              33.9       17.2                 75.1 to 84.7            4.6
FF      163.3 to 200.8           186.0              28.7       15.2                 62.1 to 69.9            3.9
======  =======================  =================  =========  ===================  ======================  =========

.. end of figures

The chip balances the block's mean arrival against the leaves of the front end and the scheduler,
because the port budgets below count from that mean. At SS, for example, the chip's tree must reach
``core_clk`` about 296 ps before it reaches the front end's registers.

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
and east port is registered at the edge, with only buffers between the register and the pin.

The table gives, for each side, the slack of the port path with the least slack against these
budgets, read from the delivered netlist, parasitics and functional constraints, as the chip reads
them. The timing models agree with each of these paths within 2.3 ps, and within 0.6 ps at SS.

.. figures: ports

From run signoff3, written by ``scripts/integration_figures.py``.

=====  ======  ======  ==============================  ===============================  ===========================  ===========================
Side   Budget  Corner  Input setup (ps)                Output setup (ps)                Input hold (ps)              Output hold (ps)
=====  ======  ======  ==============================  ===============================  ===========================  ===========================
west   320 ps  SS      +45.9 (``fe_wdata_valid``)      +66.3 (``fe_req_ready``)         +46.1 (``fe_req_write``)     +100.5 (``fe_rsp_id[0]``)
east   285 ps  SS      +125.2 (``sched_rdata_valid``)  +72.4 (``sched_rdata_credit``)   +41.8 (``sched_rdata[68]``)  +53.2 (``sched_wdata[20]``)
south  5 ns    SS      +4625.7 (``reg_addr[13]``)      +522.3 (``reg_rdata[3]``)        +26.4 (``reg_wdata[2]``)     +155.5 (``reg_ack``)
west   320 ps  TT      +136.6 (``fe_wdata_valid``)     +146.5 (``fe_req_ready``)        +27.9 (``fe_wdata[161]``)    +66.3 (``fe_rsp_valid``)
east   285 ps  TT      +207.2 (``sched_rdata_valid``)  +160.8 (``sched_rdata_credit``)  +26.3 (``sched_rdata[76]``)  +33.7 (``sched_wdata[20]``)
south  5 ns    TT      +4733.7 (``reg_addr[13]``)      +579.4 (``reg_rdata[3]``)        +16.6 (``reg_wdata[2]``)     +109.4 (``reg_ack``)
west   320 ps  FF      +188.5 (``fe_wdata_valid``)     +192.8 (``fe_req_ready``)        +14.3 (``fe_wdata[161]``)    +43.6 (``fe_rsp_valid``)
east   285 ps  FF      +248.1 (``sched_rdata_valid``)  +211.8 (``sched_rdata_credit``)  +13.9 (``sched_rdata[68]``)  +20.8 (``sched_wdata[20]``)
south  5 ns    FF      +4791.3 (``reg_addr[13]``)      +611.6 (``reg_rdata[3]``)        +6.9 (``reg_wdata[2]``)      +82.2 (``reg_ack``)
=====  ======  ======  ==============================  ===============================  ===========================  ===========================

.. end of figures

The constraints name one register as the reference of the mean arrival, chosen over all three
corners (``-reference_pin`` in the delivered SDC). Sign-off picks its reference in each corner
alone, and the clock reconvergence credit between that register and a port's own register moves
the port's slack by tens of picoseconds, so sign-off's port slacks differ from the ones above. The timing models do not depend on the
choice, since their arcs count from the clock pin.

Using the timing models
-----------------------

The Liberty models (SS, TT and FF, one file each) are written in one session per corner from the
functional constraints, without the boundary driver, so no driver delay is counted twice. They carry
the block's 5% OCV in every arc, so the chip must not derate the block's instance again. They carry
no clock uncertainty, which the chip applies itself. Insertion is given as the clock-tree paths of
each clock pin and is nominal.

Exceptions that end at a pin are not held in the models, which makes their arcs as tight as plain
paths. This touches ``scan_out`` (bounded to one period in functional mode), the reset ports (which
reach only the reset synchronizers) and ``reg_rdata``. The last also has an arc from ``core_clk``,
because the core holds the read data. The register port's handshake keeps that data stable, so the
chip treats ``core_clk`` to ``reg_rdata`` as an asynchronous crossing. Shift mode has no model: the
chip times it flat, from the netlist, the SPEF and the shift-mode SDC.

Power
=====

Supply pins and grid
--------------------

The block grid runs from the cell rails on M1 and M2 through straps on M5 and M6 to straps on M7.
The M7 straps are the supply pins: 15 for ``VDD`` and 15 for ``VSS``, 0.544 um wide, on a 10.8 um
pitch for each rail, from y = 2.151 um to 272.709 um (``VDD``) or 272.817 um (``VSS``). The block
has no shape on M8 or M9. The chip's M8 straps must cross every M7 strap of their rail and feed it
through vias at the crossings.

Static IR drop
--------------

The limit of 3% a rail covers the whole path from the bumps to the cells, and the drops of the two
levels add. Sign-off measures the block's share with ideal supplies on all 15 M7 straps of each rail,
at TT with the workload run's activity and 1.5 mW for each SRAM macro. The plan gave the block 1%,
and as built it takes nearly 2%. What is left to the chip's grid and bumps is:

.. figures: ir

From run signoff3, written by ``scripts/integration_figures.py``.

====  =================  ======================
Rail  Drop in the block  Left to the chip of 3%
====  =================  ======================
VDD   1.98% (13.8 mV)    1.02% (7.2 mV)
VSS   1.83% (12.8 mV)    1.17% (8.2 mV)
====  =================  ======================

.. end of figures

Power as built
--------------

Power is taken at TT from the testbench's own runs on the final netlist, with extracted
parasitics. Standard cells and the 17 SRAM macros are given apart. The macros' figure is their timing
views' figure plus the allowance of 1.5 mW each that the sign-off configuration adds, so it and the
block's total are estimates. The targets (idle at most 15% and 30% load at most 45% of full load)
count standard cells only.

.. figures: power

From run signoff3, written by ``scripts/integration_figures.py``. Figures marked * are estimates
resting on the typical-only SRAM views.

========================  ===================  ============  ============================  ===========  ==========
Load                      Standard cells (mW)  Of full load  Macro views + allowance (mW)  Macros (mW)  Block (mW)
========================  ===================  ============  ============================  ===========  ==========
full load (workload run)  48.77                100.0%        67.6 + 25.5                   93.1*        141.9*
30% load (load30 run)     17.26                35.4%         67.0 + 25.5                   92.5*        109.7*
idle (idle run)           4.89                 10.0%         66.7 + 25.5                   92.2*        97.1*
========================  ===================  ============  ============================  ===========  ==========

.. end of figures

Resets
======

``core_rst_n`` is the subchannel reset and must reach the front end and the scheduler as well, so
that no transfer crosses it. ``reg_rst_n`` resets the register requester with the block's register
side. Both are active low and may be asserted asynchronously, and each must be held for at least 50
ns (5 ``reg_clk`` cycles and 70 ``core_clk`` cycles). Both clocks must run during a reset, because
each reset is released through a synchronizer. After ``core_rst_n`` rises, ``fe_req_ready`` rises
within 100 core cycles. The outcomes at the ports are given in the interface specification, section
Resets.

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
specification, sections Register map and Key programming. The hardened block has one keystream
lane, and its ID register reads 32'h494D_4501. A key is changed for one key ID while other IDs carry
traffic. Data written under the old key reads back poisoned under the new one, so data that must
survive is copied to another key ID first.

Scan
====

The block has 32 scan chains between ``scan_in[n]`` and ``scan_out[n]``. Chain 0 holds the
``reg_clk`` domain (62 flops) and chains 1 to 31 the core domain (506 or 507 flops each), 15,774
flops in all (the project's scan check on the layout of run signoff3). In shift mode ``scan_en`` and
``test_mode`` are 1 and both clocks run at 10 ns. ``scan_en`` opens every clock gate, and
``test_mode`` passes both resets straight to the registers. In functional mode both pins must be
tied to 0. The chain order comes from the layout, so patterns are generated on the delivered
netlist. The scan flops have an inverted output only, so a chain may invert its data, and the
netlist gives the polarity of each.

SRAM paths
==========

The 17 SRAM macros have typical-only timing views. The constraints derate them by 10% at every
corner, twice the cells' OCV, so every slack on a path into or out of a macro is an estimate. The
worst setup path of the block at SS ends at an SRAM, the write data of a MAC-cache data macro.
Sign-off read it at +24.4 ps (run signoff3). The delivered SPEF comes from the layout flow's own
extraction, which reads the worst path into the SRAMs at +15.7 ps, as the table shows.

.. figures: sram

From run signoff3, written by ``scripts/integration_figures.py``. Every figure is an estimate, since
the SRAM views are typical only.

======  ==========================  =========  ============================  =========
Corner  Into the SRAMs, setup (ps)  hold (ps)  Out of the SRAMs, setup (ps)  hold (ps)
======  ==========================  =========  ============================  =========
SS      +15.7                       +63.5      +40.9                         +157.1
TT      +152.0                      +34.7      +122.8                        +166.7
FF      +193.6                      +15.4      +165.1                        +171.9
======  ==========================  =========  ============================  =========

.. end of figures

Hand-off views
==============

``make views`` writes the views from the routed database into ``build/views``, and
``make check-views`` reads them back: the abstract and the GDS against the routed layout, the ports
of every view, and the models against the block's own timing. None of them is kept in the
repository.

=============================  ====================================================================
File                           Contents
=============================  ====================================================================
``iowaite_ime.gds``            Merged layout, standard cells included; the SRAM macros are empty
                               cells to be filled from their own GDS
``iowaite_ime.lef``            Abstract: outline, signal pins on M4 to M6, supply pins on M7, M1 to
                               M7 blocked
``iowaite_ime.v``              Final netlist with the scan chains stitched
``iowaite_ime_ss.lib``,        Timing models at SS (0.63 V, 100 C), TT and FF, functional mode
``_tt.lib``, ``_ff.lib``
``iowaite_ime_ss.spef``,       Parasitics of the final layout; one set of extraction rules serves all
``_tt.spef``, ``_ff.spef``     three corners, so the files hold the same values
``iowaite_ime_func.sdc``,      Constraints of each mode in ps and fF, with the reference register of
``iowaite_ime_shift.sdc``      the port budgets resolved
=============================  ====================================================================

Not run
=======

- Timing of the chip with the block in place, flat or from the models. The block's own checks stop
  at its pins.
- Crosstalk. The block is extracted without coupling capacitance.
- Dynamic IR drop and electromigration. The kit gives no current limits.
- DRC on the whole die. Sign-off's deck ran on 101 of the die's 504 windows in run signoff3, and
  79,964 markers of rules that stock blocks also break were not judged. The SRAM macros are black
  boxes to DRC and LVS.
- LVS with device extraction. The kit has no LVS deck, so the metal was traced to the cells' pins.
- Antenna checks. The kit has no antenna rules, and the abstract carries no antenna values.
- Glitch power. The activity comes from simulation without cell delays.

First hand-off views
====================

Run views1 built the hand-off views of the layout of run signoff1 with ``make views``, on a clean
clone whose build folder held only that layout's flow results, and read them back with
``make check-views``. The same run renewed the project's power and clock-tree checks on that layout.
The layout itself was not touched: every stage up to the ECO kept its content stamp.

What the readback found
-----------------------

The views as the flow of commit 6e37ed1 wrote them had four faults.

- Only the functional mode's SDC was written. The shift mode's was missing.
- The written SDC named the boundary driver with its library, whose name holds the corner
  (``set_driving_cell -library asap7sc7p5t_INVBUF_RVT_SS_nldm_211120``), so it could not be read at
  FF. The views flow now drops the library name.
- The model writer derates the checks of a model but not its clock-to-output arcs. Every output of
  the models read 12 to 30 ps faster than the block's own timing, which flatters setup at the chip
  and, worse, hold. The late arc of ``fe_wdata_ready`` at SS was 528.6 ps whether the constraints
  held the 5% derate or not, while the setup arcs moved by 28 ps.
- The model writer follows no arc between two outputs of one cell. The worst path from
  ``fe_req_valid`` passes a full adder from its CON output to its SN output, and the model took the
  next path, straight to SN, which has 7.2 ps more slack at SS::

     fe_req_valid to u_request.rq_count[1]  through _171027_/CON, SN   slack 53.65 ps
     fe_req_valid to u_request.rq_count[1]  through _171027_/SN        slack 60.87 ps
     model setup arc of fe_req_valid                                   slack 60.88 ps

The last two are mended in the tool hook of the views flow (``tools/views.tcl``). It scales the
clock-to-output tables by the late and early derates, and it times each input with a port budget in
the session that writes the model, raising that input's check tables where they fall short. It
raised ``fe_req_valid``'s setup by 7.23 ps at SS, 4.62 ps at TT and 3.25 ps at FF, and two other
inputs by 0.01 ps.

The readback times each side's worst port paths twice, flat from the delivered netlist, SPEF and SDC
and from the Liberty model in a top of its own, with the block's arrival and transition at each
port. The largest differences, model against the block, before and after:

======  ==============================  ===============  ==============
Corner  Path                            Before (ps)      After (ps)
======  ==============================  ===============  ==============
SS      ``fe_req_valid`` setup slack    +7.4             +0.2
SS      ``sched_rdata_credit`` arrival  -29.6            -0.3
SS      ``fe_wdata_ready`` arrival      -27.9            +0.3
SS      ``fe_rsp_data[58]`` hold        +20.3 (arrival)  +0.2
FF      ``sched_wdata[200]`` hold       +11.9 (arrival)  +0.1
FF      ``core_clk`` insertion          +0.2             +0.2
======  ==============================  ===============  ==============

With the old models 21 of the 42 timing items failed at the 3 ps bound, and with the new ones all
pass, the largest difference being 0.8 ps (the earliest ``reg_clk`` sink at SS). The check was also
run on the bad abstract of ``tests/cases/views_lef_bad.py`` and failed on exactly its two faults::

   FAIL  lef/pin_shapes: 1 pins differ from the layout in layer or shape ['fe_req_valid']
   FAIL  lef/top_layer: shapes above M7: ['M8']
   CHECK views FAIL 2 -

Power
-----

The own power check now reports the macros apart, as their timing views' figure plus the 1.5 mW
allowance of the sign-off configuration, and marks those figures as estimates. On the final netlist
with the final layout's extraction, at TT:

==========  ==============  ===========  ===========
Run         Standard cells  Macros       Block
==========  ==============  ===========  ===========
workload    48.38 mW        93.13 mW     141.51 mW
load30      17.07 mW        92.47 mW     109.54 mW
idle        4.79 mW         92.19 mW     96.98 mW
==========  ==============  ===========  ===========

The standard cells' figures equal those of the earlier run on the same layout, so idle is 9.9% and
30% load 35.3% of full load. Sign-off's own power run (signoff1) gave 140.7 mW for the block with
93.1 mW of macros.

Not checked
-----------

The views were not read by any tool other than the ones of this flow, and the chip's own timing with
the block in place was not run. The shift mode's SDC is read back on the netlist and SPEF at each
corner (worst setup +118.7 ps at SS, hold +6.4 ps at FF), but only the functional mode has models.
The sign-off report of run signoff1 was emptied by a later sign-off run before the integration
notes' tables were written, so the generator took that run's mean clock arrivals and IR drops as
they had been read from its report earlier in this run. The port slack of the delivered constraints
differs from sign-off's by the choice of the reference register (``fe_wdata_ready`` at SS: +68.0 ps
here, +103.8 ps in sign-off), which the integration notes explain.

Hand-off views of the two-lane top read back
=============================================

Run views-top2a is ``make check2-views THREADS=4`` on the views that ``make top2-views`` wrote
from the routed top of run top2-route2, with the lane views of run lane5. No flow stage was run. The
check is the one-level ``check-views`` with the view's name, cell name and corner spelling as options
and the lanes named as hardened blocks inside. For the top that changes four things:

- The layers of the lane's abstract (M1 to M6) count as used, since the lanes' wires are not in the
  top's DEF, and the GDS must hold the lane's own layout at both of the DEF's placements (``N`` at
  x 25.92 um and ``FN`` at x 104.112 um).
- The top's own timing reads the lane's Liberty at the same corner, as the views flow does, so the
  model is compared with what it was written from. None of the 36 port paths compared passes a lane.
- The insertion delay counts a lane's registers as the arrival at its clock pin plus the lane's own
  clock-tree path at that pin's transition. The one-level rule, which takes the clock pin as the
  sink, gives 154.9 ps for the earliest sink at SS and fails against the model's 290.9 ps by 135.9 ps.
- Paths between the top's registers and the lanes' pins lie inside the model, which holds only port
  paths and the clock. They are printed as notes (worst setup into the lanes +18.2 ps at SS, worst
  hold out of them +29.3 ps at FF) and left to the flat timing check over both levels.

All 65 items pass. The port paths agree with the top's own timing within 0.9 ps:

======  ================  ==================================  ======================  ===============
Corner  Port paths (ps)   core_clk insertion, top/model (ps)  reg_clk insertion (ps)  Shift mode (ps)
======  ================  ==================================  ======================  ===============
SS      0.9 at most       290.4-421.9 / 290.9-422.0           73.6-79.3 / 73.5-80.4   +111.1 / +26.3
TT      0.5 at most       221.9-331.8 / 222.2-331.8           54.1-59.8 / 54.7-59.6   +249.1 / +13.7
FF      0.5 at most       179.0-283.3 / 179.2-283.3           42.2-49.2 / 42.7-49.3   +327.6 / +5.3
======  ================  ==================================  ======================  ===============

The lanes' registers lie at 299.1 to 365.3 ps at SS, inside the top's own spread, so these views do
not show whether the model folds the lanes' trees into its clock-tree paths. The bad input below
moves them past the top's latest sink, and the check then fails. The models state the top's setup
miss: the minimum period of ``core_clk`` is 779.2 ps at SS, 717.6 ps at TT and 698.2 ps at FF, which
is 709 ps less the worst setup slack that ``core_clk`` captures (-70.2, -8.6 and +10.8 ps).

One-level check
---------------

No one-level views were built here. The old and the new script were run on the top's views linked
under the one-level names, in a scratch export whose flow setup also read the lane's Liberty, with
the one-level command (no block named). Both gave the same 63 items with the same figures, the new
one adding only the minimum-period notes.

Bad input
---------

``make views-top2-bad`` writes a set from the good views with the four faults of
``tests/cases/views_top2_bad.py``. The check, run as
``make check2-views THREADS=4 CHECK2_VIEWS_DIR=build/checks2/views_top2_bad/top
CHECK2_LANE_VIEWS=build/checks2/views_top2_bad/lane CHECK2_OUT=build/checks2/bad``, fails on
exactly the six items that the faults touch::

   FAIL  lef/pins: 1354 pins, layout 1355; missing ['fe_req_ready'], not in the layout []
   FAIL  gds/ime_aes_lane: 2 copies in the GDS, layout 2, 52.272 x 114.480 um from 0.000,0.000; out of place ['u_keystream.u_lane[1]']
   FAIL  netlist/ports: 1353 ports, abstract 1352; differing [('fe_req_ready', 'output')]
   FAIL  timing/TT/east/output/setup: sched_wdata[70]: block slack 101.2 ps, model 44.4 ps (arrival +56.8 ps, at most 3.0)
   FAIL  timing/TT/east/output/hold: sched_cmd_id[6]: block slack 28.5 ps, model 60.4 ps (arrival +31.9 ps, at most 3.0)
   FAIL  timing/TT/core_clk/insertion: block 221.9 to 379.5 ps (own registers 221.9 to 331.8 ps; 2 block clock pins at 118.1 to 139.2 ps, their registers 328.6 to 379.5 ps), model 222.2 to 331.8 ps (differences +0.3 and -47.6 ps)
   CHECK views-top2 FAIL 6 -

Not checked
-----------

The lane's views are taken as given, since no check reads them against the lane's layout. The scan
ports are not compared, as at one level, because the functional mode bounds them by exceptions that
a model cannot hold, and there are models of the functional mode only. The views were read by no
tool other than those of this flow.

A timing session of its own on the same views showed that the lanes' clock-to-output arcs carry the
OCV twice at the top. The lane's model holds the lane's 5% already, and the top's constraints derate
every cell by 5% again: with a derate of 1.0 on the lane's cell, the worst setup path out of
``u_keystream.u_lane[0]`` at SS went from +137.0 ps to +153.3 ps. The top's model and its own timing
carry the same pessimism, so the check does not see it.

OCV counted once on the lanes' timing views
===========================================

The lane's timing views (its Liberty models at SS, TT and FF) are written from the routed lane under
its own constraints. Each clock-to-output arc is scaled by the lane's 5% (1.05 on the late tables,
0.95 on the early ones), and each input check is raised to what the lane's own derated timing needs.
The OCV of the lane's cells and wires is therefore already in the views. Our top reads those views
in its layout and its sign-off, and so will the chip, so that is where the lane's OCV belongs.

Until commit 2b2cf58 the top's constraints derated every cell, the lane models included, so a lane
output's clock-to-output arc was taken at 1.05 x 1.05 late and 0.95 x 0.95 early. The commit sets
the lane models' cell-delay derate to 1.0 in the top's constraints. The top's own cells, wires and
SRAMs keep their derates. Flat over both levels there is no lane model, and the lane's own cells take
the top's 5% there, which is the same OCV counted at the cells. Note that a cell-delay derate does not
act on a model's check tables, so the lane inputs were counted once even before the fix. Only the
outputs moved.

Run
---

Run ocv-once is ``make check2-boundary`` (commit 4d44e2a) on the routed top of run top2-route3, with
the lane views and the lane layout of run lane5 (the same views that the top's layout was built
with), and the top's functional constraints of commit 2b2cf58. For the before column the same
command read a scratch copy of the functional constraints, kept outside the repository, that adds
the lane models' 0.95 and 1.05 back. The check reads every data pin of both lanes (``in_*``,
``rst_n``, ``done_*``, 419 a lane) and takes the worst setup and hold slack through it in two
sessions a corner, each on one thread. One links the lanes to their views and reads the top's
parasitics, as the top's sign-off does. The other links both levels' netlists and reads both levels'
parasitics, as the flat check does. The whole check takes about 20 s.

Lines from the report (SS, after the fix)::

    view func SS: set_timing_derate -cell_delay -late 1.0000 [get_lib_cells {ime_aes_lane_SS/ime_aes_lane}]
    mode     lane                     dir check  pins worst view     flat mean diff max diff min diff
    func  SS u_keystream.u_lane[0]    in  setup   269       54.6     53.8       0.7      0.8      0.6
    func  SS u_keystream.u_lane[0]    out setup   138      159.5    161.0      -1.4     -1.2     -1.9
    func  SS u_keystream.u_lane[1]    out hold    138       92.8     91.8       1.0      1.0      0.9
    CHECK boundary-timing PASS 1.3 -

and one pin, before and after (setup view, flat, difference, then hold)::

    before  u_keystream.u_lane[0]  done_state[111]  out  201.2  218.1  -16.9  162.7  175.2  -12.5
    after   u_keystream.u_lane[0]  done_state[111]  out  216.9  218.1   -1.2  175.9  175.2    0.7

Results
-------

Worst slack through the lane pins in functional mode, in ps. The last two columns give the range of
view minus flat over the pins of the row, before and after the fix. A positive difference means the
view is more optimistic than flat.

======  ==========  ===  =====  ======  =====  =====  ===============  =============
Corner  Lane        Dir  Check  Before  After  Flat   Before, v - f    After, v - f
======  ==========  ===  =====  ======  =====  =====  ===============  =============
SS      0           in   setup  54.6    54.6   53.8   0.6 to 0.8       0.6 to 0.8
SS      0           in   hold   145.8   145.8  146.7  -1.0 to -0.8     -1.0 to -0.8
SS      0           out  setup  144.0   159.5  161.0  -18.9 to -16.3   -1.9 to -1.2
SS      0           out  hold   96.0    109.0  108.4  -14.1 to -11.9   0.5 to 0.9
SS      1           in   setup  49.1    49.1   48.1   0.8 to 1.1       0.8 to 1.1
SS      1           in   hold   150.6   150.6  152.1  -1.5 to -1.3     -1.5 to -1.3
SS      1           out  setup  170.8   186.1  188.0  -19.2 to -16.6   -2.1 to -1.8
SS      1           out  hold   79.9    92.8   91.8   -13.5 to -11.4   0.9 to 1.0
FF      0           in   setup  330.4   330.4  329.8  0.4 to 0.6       0.4 to 0.6
FF      0           in   hold   69.2    69.2   69.9   -0.7 to -0.6     -0.7 to -0.6
FF      0           out  setup  388.9   398.0  399.0  -11.2 to -9.7    -1.2 to -0.9
FF      0           out  hold   41.2    48.9   48.3   -8.2 to -6.8     0.5 to 0.8
FF      1           in   setup  323.2   323.2  322.0  1.1 to 1.3       1.1 to 1.3
FF      1           in   hold   77.8    77.8   79.3   -1.6 to -1.4     -1.6 to -1.4
FF      1           out  setup  410.2   419.1  420.9  -11.8 to -10.4   -1.9 to -1.7
FF      1           out  hold   27.2    34.7   33.6   -7.3 to -6.1     1.1 to 1.2
======  ==========  ===  =====  ======  =====  =====  ===============  =============

Before the fix the views were 6 to 19 ps pessimistic on every lane output, for setup and for hold.
After it they agree with flat within 2.1 ps on every pin. The views are more optimistic than flat
in two places, by at most 1.3 ps: setup at the inputs and hold at the outputs. That is well under
the check's 5 ps margin, and the worst boundary slack at SS (48.1 ps flat, at ``in_state[98]`` of
lane 1) is unchanged. The flat side gives the same figures to 0.1 ps when it reads the views' own
extraction of the lane instead of the flow's, so the remaining difference is not the lane's
parasitics. We have not traced it further.

The check fails on its bad input, ``tests/cases/boundary_lane_fast_func.sdc`` (the lane models 10%
fast on their arcs and checks): ``CHECK boundary-timing FAIL 34.1``, with all 138 timed outputs of
each lane more than 5 ps more optimistic than flat at both corners.

Sign-off's constraint check
---------------------------

Sign-off's constraint check of the top, run on the same layout and views with the constraints of
commit 2b2cf58 (``signoff run signoff/iowaite_ime_2lane.toml --only sdc -j 4``, 48 min), fails on the
new derate in both modes::

    FAIL  sdc          19 of 21 items passed, 2886 s
            fail derate/func: ime_aes_lane -early, ime_aes_lane -late: under 5% (depth-based derates need timing.depth_derates)
            fail derate/shift: ime_aes_lane -early, ime_aes_lane -late: under 5% (depth-based derates need timing.depth_derates)

Its timing sessions read the lane models at 1.0 as ours do. The check takes any instance derate
under 5% for a depth-based one unless the configuration gives ``timing.depth_derates`` a reason.
The miss is listed as pending. Giving that key the reason above is the likely fix, but it was not
tried, since the check takes most of an hour.

Not checked
-----------

- Shift mode and TT. The check runs in functional mode at SS and FF only.
- The lanes' clock pins, which the clock-tree check over both levels covers, and their scan ports,
  which carry nothing in functional mode.
- Twelve tag pins of each lane have no timed path either way and are listed as such: the top ties
  ``in_tag[15:11]`` and reads nothing from ``done_tag[15:9]``.
- The view side reads the parasitics that the top's flow wrote. Sign-off extracts the top again,
  so its slack can differ slightly from the view column.
- The top's layout was repaired under the double count, which showed it the lane outputs up to
  19 ps worse than they are. Those paths keep 159.5 ps or more at SS, so the repair spent little on
  them, and nothing was rebuilt.

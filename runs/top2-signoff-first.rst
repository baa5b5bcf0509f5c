First whole sign-off of the two-lane top
========================================

Run top2-signoff2 was ``signoff run signoff/iowaite_ime_2lane.toml -j 4`` on main at commit 865d5ac
with the GDS of commit 6a37fbe, on the layout of run top2-route2 and the lane views of run lane5. It
is the grade's first whole pass at the top, taken however dirty, so that every failure is known
and listed.

An earlier start, top2-signoff1, was stopped after LVS failed::

    fail gds/cells: 2 cells differ between the GDS and the database: u_keystream.u_lane[1] (ime_aes_lane)
    is not at its place in the GDS, only the GDS has a ime_aes_lane at 104.112 92.880 um

The GDS merge named the lane's abstract by a path relative to the project, which the reader takes
from the DEF's folder, so it never read the abstract and placed each lane as a shell of no size.
The mirrored lane then landed one lane width to the west, over lane 0. With the absolute path the
lanes stand at 25.92 um and 104.112 um, and LVS passes.

Lines from the report of top2-signoff2::

    FAIL  crossings    7 of 8 items passed, 225 s
            fail unlisted/func: 12 crossings with no [[crossing]] entry: scan_in[12] (asynchronous) to u_keystream.u_lane[1].scan_in[5] (core_clk)
    PASS  lvs          7 of 7 items passed, 849 s
    PASS  equiv        6 of 6 items passed, 864 s
            fail setup/func/SS: -0.063043 ns (at least 0), u_write_buffer.dq_rd[4]$_SDFFE_PP0P_/QN to u_write_buffer.u_d_cg.u_icg/ENA; 119 of 28449 endpoints miss
            fail setup/func/TT: -0.003615 ns (at least 0), u_reorder_buffer.rob0.u_macro/rd_out[43] to u_sched_if.cb_beat1[43]$_DFF_P_/D; 1 of 28449 endpoints miss
    PASS  coverage     3 of 3 items passed, 2046 s
    PASS  routing      6 of 6 items passed, 2848 s
    PASS  bench        14 of 14 items passed, 2848 s
    PASS  power        4 of 4 items passed, 3404 s
    PASS  macros       23 of 23 items passed, 3591 s
    PASS  ir           2 of 2 items passed
    PASS  gatesim      20 of 20 items passed, 4132 s
    FAIL  clocks       13 of 16 items passed, 4152 s
            fail port_skew/func/SS/core_clk: 0.050389 ns (at most 0.03545), u_request.wd_data1[239]$_DFF_P_/CLK at 0.4112, mean 0.3608; 357 of 1583 port registers over

Failures by class
-----------------

- Crossings: the scan inputs of the lanes' chains go straight from the ports to the lanes' scan
  pins, and the SDC's maximum delay on them makes them asynchronous inputs. In functional mode
  ``scan_en`` holds every lane flop on its functional input, so they are listed as a static
  crossing; ``--only crossings`` then passes (run top2-crossings).
- Setup: -63.0 ps at func SS (119 ends) and -3.6 ps at func TT (one end), listed in
  ``signoff/pending``. The worst ends are the write buffer's clock-gate enables and SRAM read data
  into the scheduler interface, launched by registers that sit 35 to 60 ps after the mean.
- Clocks: the top's port registers lie up to 50.4 ps from the mean at SS (357 of 1,583 over the
  35.5 ps bar), 45.1 ps at TT and 43.2 ps at FF, listed in ``signoff/pending``. The tree spreads
  116 ps over both levels (own clock-tree check, run checks2-frozen).
- Goals: the bench gives 5.17 cycles a line against five at two lanes, listed in
  ``signoff/pending``.

Layout, routing, LVS, equivalence, the bench and its gate simulation, coverage, power, the IR drop
of the top's share and the SRAMs' and lanes' macro checks all pass.

Later lines of the same run::

    PASS  drc          3 of 3 items passed, 5586 s
    PASS  mutants      2 of 2 items passed, 5633 s
    FAIL  goals        1 of 2 items passed, 0 s
            fail bench_line_cycles: 5.17 (at most 5)

Not finished
------------

The run was still in its fault checks (27 planted RTL faults) when this record landed, about 100
minutes after it started, so faults, levels and record are not judged here. The release run gives
6 cycles against 8.

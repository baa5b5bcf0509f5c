Second whole sign-off of the two-lane top
=========================================

Run top2-signoff3 was ``signoff run signoff/iowaite_ime_2lane.toml -j 4 --record`` on main at commit
de2d231, on the layout of run top2-route3 (the clock-tree changes of ``runs/top2-clock.rst``) and the
lane views of run lane5, whose own whole run lane-signoff4 passed on the same GDS. The top's hand-off
views were built by ``make top2-views`` before it. It took 2 h 41 min, 57 minutes of it the 27
planted faults.

Two things changed in the configuration since top2-signoff2. The lane's macro entry no longer
names the lane's Verilog netlist, which the layout checks take for a SPICE netlist; the lane's layout
is judged by its own whole run instead, and the levels check, which had been N/A ("no macro is a
hardened block with a gds and no netlist"), now runs and passes. The faults, levels and record checks,
which had not finished in top2-signoff2, ran again.

Lines from the report::

    OPEN  slack        41 of 42 items passed, 2305 s
            fail setup/func/SS: -0.06094 ns (at least 0), u_write_buffer.dq_rd[4]$_SDFFE_PP0P_/QN to
            u_write_buffer.u_d_cg.u_icg/ENA; 6 of 28449 endpoints miss, by 0.174 ns in all
    OPEN  clocks       14 of 16 items passed, 4992 s
            fail port_skew/func/SS/core_clk: 0.046476 ns (at most 0.03545), u_reorder_buffer.rsp_id_q[5]$_DFFE_PP_/CLK
            at 0.3928, mean 0.3463; 70 of 1583 port registers over
            fail port_skew/func/TT/core_clk: 0.036691 ns (at most 0.03545), 12 of 1583 port registers over
    PASS  drc          3 of 3 items passed, 6082 s
    PASS  mutants      2 of 2 items passed, 6172 s
    PASS  levels       1 of 1 items passed, 0 s
    OPEN  goals        1 of 2 items passed, 0 s
            fail bench_line_cycles: 5.17 (at most 5)
    FAIL  faults       25 of 27 items passed, 3415 s
            fail m9_replay_waits_for_fill: no item of bench:run/test=tamper went from pass to fail
            (fail run/test=short: BENCH FAIL: cycle 24219: no progress for 20000 cycles)
            fail lr2_beat_queue_next_only: no item of bench:run/test=miss went from pass to fail
            (fail run/test=hazard: BENCH FAIL: cycle 76732: no progress for 20000 cycles)
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL iowaite_ime_2lane (not signed off): 26 passed; failed: faults; open: slack, clocks, goals

Against top2-signoff2:

==============================  ==================  ==================
figure                          top2-signoff2       top2-signoff3
==============================  ==================  ==================
setup at func SS                -63.0 ps, 119 ends  -60.9 ps, 6 ends
setup at func TT                -3.6 ps, 1 end      met
port registers from the mean    50.4 ps (357 over)  46.5 ps (70 over)
  at TT, FF                     45.1, 43.2 ps       36.7 ps, met
IR drop, VDD and VSS            1.93%, 1.74%        1.93%, 1.74%
levels                          N/A                 pass
faults                          not finished        25 of 27
==============================  ==================  ==================

The own checks over both levels ran on the same layout (run checks2-route3, ``make -k checks2
check2-floorplan-lane check2-floorplan-top THREADS=2``)::

    CHECK flat-timing FAIL -63.3/5.5 0/0
    CHECK levels-clock-tree FAIL 389.7/86.5/65.7 380/60/-
    CHECK levels-utilization PASS 63.73/1.5995 63+-1/1.60+-0.01
    CHECK levels-clock-gating PASS 96.69 92
    CHECK levels-vt PASS 19.67 28
    CHECK levels-reset-x PASS 0 0
    CHECK levels-scan-shift PASS 0 0
    CHECK levels-power PASS 0.077/0.342 0.15/0.45
    CHECK views-top2 PASS 0 -
    CHECK floorplan-lane PASS 0 0
    CHECK floorplan-top2 PASS 0 0

Flat timing now meets hold (+5.5 ps at FF, -0.5 ps before) and misses setup on 11 ends (173
before): the write buffer's clock-gate enables, the lookup table's state, and the lanes' scan
inputs in functional mode (-30.9 and -22.4 ps), which the sign-off configuration holds static there.
The SLVT share rose from 13.99% to 19.67% with the repair that closes the ends within reach.

Failures by class
-----------------

- Setup at SS: clock-gate enables whose gate stands 90 to 150 ps earlier in the tree than its
  registers, and one lookup-table path with 408 ps of logic (``runs/top2-clock.rst``).
- Clock: the port registers' spread and, over both levels, the insertion and skew limits; the
  gated branches of three levels still come out later than the rest after routing.
- Goal: 5.17 cycles a line at two lanes (``runs/line-rate-three.rst``).
- Faults: two planted faults still stop the bench, but in another run than the configuration names
  (m9 in the short run, lr2_beat_queue_next_only in the hazard run). The named runs no longer catch
  them, which is a weakness of the bench at two lanes; the configuration is left as it ran.
- Hold at FF is met by 1.5 ps in sign-off, a thin margin.
Each stands in ``signoff/pending`` with its figure.

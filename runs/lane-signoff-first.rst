First whole sign-off of the AES lane
====================================

Run lane-signoff1 was ``signoff run signoff/ime_aes_lane.toml -j 4`` on the layout of run lane1
(commit b9d8284, the lane RTL of commit ea33a24), 27 minutes with 4 jobs. The lane is tested where
it stands, in the top's bench at two lanes with ``u_lane[0]`` as the named instance. Every check of
the layout, timing and logic passed. What failed comes from one cause outside the lane, plus the
record that a first run cannot have.

Lines from the report::

    PASS  slack        30 of 30 items passed, 311 s
    PASS  clocks       10 of 10 items passed, 613 s
    PASS  routing      6 of 6 items passed, 603 s
    PASS  drc          3 of 3 items passed, 1628 s
    FAIL  bench        0 of 1 items passed, 1092 s
            fail run/test=workload: BENCH FAIL: cycle 22148: dr3_cold_stream: 6.82 cycles per line, limit 5.75
    ERROR power        0 of 1 items passed, 1072 s
    ERROR record       0 of 1 items passed, 0 s
    SIGNOFF FAIL ime_aes_lane (not signed off): 19 passed; failed: bench, coverage, mutants, gatesim, power, ir, record

Failures by class
-----------------

- Bench: the workload run fails the bench's cold-stream bar, 6.82 cycles a line against 5.75, and
  reports 5.36 cycles a line against the two-lane goal of 5.0. This is the loss of entry slots at
  two lanes that the RTL of commit ea33a24 already showed. It lies in the two-lane top, not in the
  lane, whose timing is fixed at 22 cycles.
- Gate simulation: the synthesized and the final netlists of the lane, put in place of both
  copies, fail the same run at the same cycle with the same figures, from all four starts. The
  lane's netlists therefore behave as its RTL there.
- Coverage, mutants, power and IR drop did not run, since each needs a passing workload run.
- Record: runs/signoff.csv holds no row for the lane. The first whole run that passes the bench
  will be made with ``--record``.

Each stands in signoff/pending under ``ime_aes_lane``. In place of sign-off's IR drop, the flow's
own IR run (``make lane-ir IR_STAGE=final``, every data net changing in half the cycles, no clock
gate closed, fed only at the top's M7 crossings) gives 0.50% on VDD and 0.49% on VSS against the
lane's 1.0% share.

==========================  ===========================
figure                      lane-signoff1
==========================  ===========================
setup slack at SS (func)    +32.9 ps (in_load to an entry clock gate)
hold slack at FF            +7.7 ps (both modes)
insertion, mean             149.8 ps SS, 110.8 ps TT, 89.4 ps FF
skew at the registers       17.4 ps
port registers off mean     8.7 ps (limit 35.5 ps)
clock-pin slew at TT        22.6 ps (limit 60)
router violations, DRC      0, 0 (18,301 markers of rules that stock blocks break)
placed cells                24,331 (22,218 synthesized, 3,453 flops)
utilization                 67.1% (cells and taps over the core)
die                         52.272 um x 114.480 um (5,984 um2)
==========================  ===========================

The tightest setup path is the entry stage's clock-gate enable. The five gates of the entry
register sit high in the tree and sample ``in_load`` about 90 ps before the registers do, which
the port budget counts from, so ``in_load`` keeps 32.9 ps inside the lane. The flow's own timing
of the same layout at SS gives the other ports 55 ps (``rst_n``) to 87 ps (``in_tag``) on the
inputs and 52 ps (``done_state``) to 97 ps (``done_tag``) on the results. Hold repair put a delay
cell on many inputs, because the budgets take no delay at all outside the lane for hold.

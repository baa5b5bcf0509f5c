The grade's first routed levels through the checks
==================================================

Run checks2h took the first routed databases of both levels: the top's ``final.odb``, ``final.v``
and ``final.spef`` of 16:56 (its flow at commit 59da403 of the top's branch, with the lanes' clock
chains) and the lane's of 15:58 (the lane's routing flow, committed at 16:02 as b9d8284), copied aside so that neither
changed under the runs. Every check over both levels ran on them.

=========================  =====================================  ==========================  =======
Check                      Figure                                 Limit                       Verdict
=========================  =====================================  ==========================  =======
flat timing, setup         -98.8 ps func SS, -614.7 ps shift SS   >= 0                        FAIL
flat timing, hold          -2.6 ps at FF, both modes              >= 0                        FAIL
clock tree                 397.2 ps latest sink, 76.7 ps skew     380 ps, 60 ps               FAIL
                           at SS; port register 40.1 ps off the   35.5 ps at func SS
                           mean
utilization                63.04%, die 1.5995                     63% +-1, 1.6 +-0.01         PASS
clock gating               96.98% of 19,318 flops                 >= 92%                      PASS
SLVT share                 12.73% of both levels' cells           <= 28%                      PASS
scan shift                 32 chains of 62 to 650, 19,314 flops   32 of <= 700                PASS
floorplan and scan, lane   13 items                               settings                    PASS
floorplan and scan, top    16 items                               settings                    PASS
=========================  =====================================  ==========================  =======

Flat timing
-----------

Worst slack by where a path starts and ends, with the worst path of each (``flat_timing/*.txt``):

=====  ======  ======  ========================  =====================================================
Mode   Corner  Check   Slack, where              Worst path
=====  ======  ======  ========================  =====================================================
func   SS      setup   -98.8, top into lane 0    ``scan_in[2]`` to a lane 0 flop's SI
func   SS      setup   -48.8, top into lane 1    ``scan_in[7]`` to a lane 1 flop's SI
func   SS      setup   -64.3, top                ``u_write_buffer.dq_rd[0]`` to ``u_d_cg`` enable
func   SS      setup   +29.6, inside a lane      round unit 4 to unit 5
func   SS      setup   +328.7, lane 0 into top   ``b_valid`` to the output stage's gate
func   FF      hold    -2.6, top                 ``scan_in[13]`` to ``u_reg_port.state_q[2]`` SI
func   FF      hold    +11.8, inside a lane      round unit 4 to unit 5
shift  SS      setup   -614.7, top               ``core_rst_n`` to the reg_clk synchronizer ``meta[0]``
shift  FF      setup   -48.1, top                the same path
=====  ======  ======  ========================  =====================================================

Of the 590 input ends of both lane copies, 13 miss setup at func SS. Six are scan inputs, whose
functional bound (one core period, clock latency ignored) now has to carry the wire to the middle of
the die (-98.8 ps at ``scan_in[2]``). Seven come from the keystream's entry logic into the lane's
entry stage and its clock gates: ``u_write_buffer.cx_send[0]`` to the entry gates' enables of lane 1
(-35.0 ps) and ``u_lookup.bi_block[2]`` into lane 0 (-5.5 ps). On the top's clock-tree database with
estimated wires these had read -29 to -63 ps. The
lane's inputs pass its own hold buffers first (``hold2208``, ``hold2213``), and hold at the lane's
inputs has 153 to 174 ps to spare at SS, so those buffers cost setup that the boundary needs. The
lanes' outputs have over 300 ps of setup slack. The top's own report of the same database reads the
top-only paths alike (-64.3 ps at func SS, -629.4 ps at shift SS) and +5.0 ps of hold at FF, where the
flat check reads -2.6 ps on the scan input of ``u_reg_port``: the mean arrival that the port budgets
count from now includes the lanes' registers.

Clock tree
----------

=====  =================  =========  =========  =======  ==========================
Corner Sinks              Min ps     Mean ps    Max ps   Spread ps
=====  =================  =========  =========  =======  ==========================
SS     top, 12,365        347.1      369.1      397.2    50.1
SS     each lane, 3,453   320.4      330.0      338.0    17.6
SS     all levels         320.4      355.1      397.2    76.7
TT     all levels         243.5      270.3      308.3    64.9
FF     all levels         200.7      223.1      260.5    59.7
=====  =================  =========  =========  =======  ==========================

The lanes are clocked 39 ps earlier than the top's registers on average at SS. Flat, the lane's clock
pin sees the edge at 190.2 ps and its registers at 139.8 ps after that, where the lane alone reports
150.4 ps with the boundary driver at its clock port. The top's own level report takes the lanes'
registers at 352.3 ps, about 22 ps later than they are, which is the driver that the lane's timing
model counts in its clock arcs. The latest sink (397.2 ps at ``u_counter_cache.prot_time``) and the
port register 40.1 ps from the mean (``u_sched_if.br_id[7]``) are the top's own. The worst slew in
the tree is 90.2 ps at SS at the clock gate ``u_mac_cache.u_fill_cg``; no SDC sets a clock-path limit,
and the clock pins stay under 60 ps at TT (47.9 ps at ``mac_data1``).

Second routed top
-----------------

Run checks2j took the top's next routed database (``final.odb``, ``final.v`` and ``final.spef`` of
17:43, after its flow fenced the core reset synchronizer beside ``core_rst_n``) with the same lane.

=========================  =====================================  ==========================  =======
Check                      Figure                                 Limit                       Verdict
=========================  =====================================  ==========================  =======
flat timing, setup         -55.0 ps func SS (100 ends, -1.08 ns)  >= 0                        FAIL
flat timing, hold          -4.7 ps at FF (12 ends), both modes    >= 0                        FAIL
clock tree                 396.4 ps latest sink, 92.0 ps skew     380 ps, 60 ps               FAIL
                           at SS; port register 43.9 ps off the
                           mean; clock pin 61.9 ps at TT          35.5 ps; 60 ps
utilization                63.04%, die 1.5995                     63% +-1, 1.6 +-0.01         PASS
clock gating               96.98%                                 >= 92%                      PASS
SLVT share                 16.90%                                 <= 28%                      PASS
scan shift                 32 chains of 62 to 650, 19,314 flops   32 of <= 700                PASS
floorplan and scan, top    15 items                               settings                    PASS
=========================  =====================================  ==========================  =======

The shift path from ``core_rst_n`` now meets (+85.6 ps at SS). At func SS the worst is the top's own
``u_write_buffer.dq_rd[4]`` to ``u_d_cg``'s enable (-55.0 ps), and the scan inputs into the lanes
are down to -16.7 ps (lane 0) and -25.8 ps (lane 1). Hold at FF misses on west input ports
(``fe_wdata_strb[21]`` to ``u_request.wd_strb1[21]``, -4.7 ps). Inside the lanes setup is the lane's own
(+29.6 ps at SS), and hold at FF reads +11.8 ps flat where the lane alone reports +7.7 ps, so the
4 to 6 ps by which flat hold can read worse than a block's own did not show here. The lanes' registers sit at 314 to 315 ps at
SS against the top's 355.4 ps mean, and the top's own spread is 82.8 ps, so the skew over both levels
is 92.0 ps. The worst tree slew is 100.4 ps at SS at ``u_reorder_buffer.u_rsp_cg``.

A copy of that top taken while its flow was still writing (``final.v`` and ``final.odb`` of 17:32
with ``final.spef`` of 17:16) failed both timing checks on parasitics, as it should: ``12305 driven
nets without parasitics and 105 partly annotated``.

All checks in one call
----------------------

Run checks2k ran ``make -k checks2`` once, 32 minutes with 3 jobs, on the top's routed database of
17:46 (the same flow as run checks2j, written again) and the lane's of 15:58. Every check ran to its
verdict:

::

   CHECK flat-timing FAIL -55.0/-1.4 0/0
   CHECK levels-clock-tree FAIL 396.4/91.9/100.7 380/60/-
   CHECK levels-utilization PASS 63.04/1.5995 63+-1/1.60+-0.01
   CHECK levels-clock-gating PASS 96.98 92
   CHECK levels-vt PASS 16.91 28
   CHECK levels-reset-x PASS 0 0
   CHECK levels-scan-shift PASS 0 0
   CHECK levels-power FAIL 0.074/0.376 0.15/0.45

Flat setup misses at func SS only (126 ends, -1.35 ns in all): the top's ``u_write_buffer.dq_rd[4]``
to ``u_d_cg``'s enable (-55.0 ps) and the scan inputs into the lanes (-15.0 and -25.6 ps). Hold misses
at FF on two west input ends (``fe_wdata[228]`` to ``u_request.wd_data1[228]``, -1.4 ps). The clock
tree's latest sink is 396.4 ps at SS, its skew over both levels 91.9 ps (the top's own registers
spread 73.2 ps, the lanes sit at 315 ps against the top's 354.0 ps mean), the farthest port register
44.9 ps from the mean, and a clock pin reads 61.4 ps of slew at TT. Standard-cell power is 87.9 mW at
full load, idle 7.4% and 30% load 37.6%, and the check fails on the two-lane workload run alone.

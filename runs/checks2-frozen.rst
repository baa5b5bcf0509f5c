Own checks over both levels on the frozen grade
===============================================

Run checks2-frozen is ``make check2-flat-timing check2-clock-tree check2-utilization
check2-clock-gating check2-vt check2-reset-x check2-scan-shift check2-floorplan-lane
check2-floorplan-top`` and then ``make check2-power`` on main at commit 865d5ac, on the top of run
top2-route2 and the lane of run lane5, with each level's own parasitics. Five checks pass and three
fail, each with a miss that stands in ``signoff/pending``.

=========================  ==========================================  ======================  =======
check                      figure                                      limit                   verdict
=========================  ==========================================  ======================  =======
flat timing, setup         -70.2 ps at func SS (173 ends, -4.6 ns)      >= 0                    FAIL
flat timing, hold          -0.5 ps at func FF (22 ends, -5.6 ps)        >= 0                    FAIL
clock tree, both levels    419.8 ps latest, 116.3 ps skew at SS         380 ps, 60 ps           FAIL
utilization, both levels   63.73%, die 1.5995                           63% +- 1, 1.6 +- 0.01   PASS
clock gating               96.69% of 19,622 flops                       >= 92%                  PASS
SLVT share                 13.99% of both levels' cells                 <= 28%                  PASS
reset X at two lanes       no control output unknown                    none                    PASS
scan shift                 32 chains: 62, 12 lane chains, 19 of 665-666 <= 32 of <= 700        PASS
power                      idle 7.4%, 30% load 34.1% of 90.1 mW         15%, 45%                PASS
floorplan, lane and top    every item of each level's settings          settings                PASS
=========================  ==========================================  ======================  =======

Flat timing lists every path that crosses a lane's pins::

    func  SS setup boundary in  u_keystream.u_lane[0]      295 ends, worst -35.4 ps
    func  SS setup boundary out u_keystream.u_lane[0]      147 ends, worst 155.2 ps
    func  SS setup boundary in  u_keystream.u_lane[1]      295 ends, worst -53.3 ps
    func  SS setup boundary out u_keystream.u_lane[1]      147 ends, worst 195.9 ps
    func  FF hold  boundary in  u_keystream.u_lane[0]      295 ends, worst 70.9 ps
    func  FF hold  boundary out u_keystream.u_lane[1]      141 ends, worst 35.5 ps

The worst input ends of the lanes are the scan inputs of their chains, which carry nothing in the
functional mode but are bounded there by one core period from the pin on the south edge; the lanes'
results keep over 150 ps. The worst setup end of the whole block is the top's own
(``u_write_buffer.dq_rd[4]`` to the clock gate ``u_d_cg``), and the hold miss is the input
``fe_req_addr[18]`` at FF. Inside the lanes setup keeps +32.3 ps and hold +10.1 ps.

Power is that of the standard cells of both levels at the typical corner, from the bench's workload,
load30 and idle runs at two lanes on the final netlists: 90.1 mW at full load (top 33.3 mW, lanes
28.4 mW each), 30.7 mW at 30% load and 6.7 mW idle. With the SRAM views and the 1.5 mW allowance
each, the block draws about 185 mW at full load, an estimate, since the SRAM views are typical only.
The power check built the netlist in 21 minutes of its 26.

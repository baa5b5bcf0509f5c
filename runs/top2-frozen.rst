Two-lane top on the frozen RTL
==============================

Run top2-route2 is ``make top2-gds top2-ci`` on main at commit 865d5ac: the grade's frozen RTL, the
lane of run lane5 from its own views, and the top's flow as it stood after run top2-eco12
(``runs/top2-route.rst``). It reached the GDS. The top grew by 1,942 synthesized cells and 304 flops
with the third fill slot of each metadata cache and the deeper write queues (74,398 cells, 12,716
flops), and the outline stayed: 63.7% of the core by the utilization check over both levels.

Placement lost what run top2-place12 had gained on the older RTL, -82.6 ps at SS against -7.7 ps,
in the lookup's own stage and the MAC unit's sum::

    start unit -> end unit          endpoints   worst ps  worst endpoint
    u_lookup -> u_lookup                   43      -82.6  u_lookup.e_state[0][0]$_SDFFE_PP0P_/D
    u_mac_unit -> u_mac_unit               84      -66.2  u_mac_unit.sum_q[30]$_DFF_P_/D
    u_lookup -> u_write_buffer             93      -47.3  u_write_buffer.l_lookup[3]$_SDFFE_PP0P_/D

The routed and repaired top has no router violation, and the route gate reads::

    SS   max worst    -70.2 ps  total    -4430.2 ps
    TT   max worst     -8.6 ps  total       -8.6 ps
    FF   min worst      5.3 ps  total        0.0 ps
    CHECK route FAIL max slack -70.2 ps at func SS; max slack -8.6 ps at func TT

The clock over both levels is worse than on the older RTL. At SS the top's registers span 310.2 to
420.2 ps, lane 0's registers sit at a mean of 345.8 ps and lane 1's at 324.0 ps (clock pins at 185.9
and 164.1 ps), so the sinks of both levels spread over 116.4 ps against 60, and the latest is
40 ps over the 380 ps limit. The lanes' clock chains were aimed at the top's mean of the clock-tree
stage, and the routed top's mean moved later.

==============================  ==============  ==============
figure (flow's own)             top2-eco12      top2-route2
==============================  ==============  ==============
RTL                             72f4cce         865d5ac
setup at placement, SS          -7.7 ps         -82.6 ps
setup after the ECO, func SS    -55.0 ps        -70.2 ps
hold after the ECO, FF          +5.4 ps         +5.3 ps
sinks of both levels, SS        76.8 ps         116.4 ps
latest sink, SS                 396.9 ps        420.2 ps
router violations               0               0
==============================  ==============  ==============

The negative slack stands in ``signoff/pending``. Its causes are the lookup stage and the MAC
unit's sum, which the frozen RTL made longer, and the late top registers behind clock gates in the
keystream channel. Closing them is the next work on this level.

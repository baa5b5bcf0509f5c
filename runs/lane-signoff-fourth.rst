The lane's whole sign-off on the closure's RTL
==============================================

The lane's layout did not change in the closure, but its sign-off configuration tests the lane
where it stands, in the top's bench, so its run reads the whole RTL, and the top's levels check
wants the lane's verdict on the same RTL. Run lane-signoff5 was ``signoff run
signoff/ime_aes_lane.toml -j 6 --record`` on commit a38537b, on the lane's layout as the flow
rebuilt it in a build folder of its own (its DEF, netlist and parasitics equal those of run lane5
byte for byte), in 16 minutes.

It gave SIGNOFF PASS, with 26 checks passing and frozen, macros, antenna, rebuilt, levels, goals,
faults and record not applicable. The record check wrote its figures to ``runs/signoff.csv``.
Only the figures that the top's workload gives changed:

=============================  ===============  ===============
figure                         lane-signoff4    lane-signoff5
=============================  ===============  ===============
line rate of the workload      5.17             5.02
power of lane 0 (TT)           28.3 mW          29.1 mW
setup at SS                    +38.0 ps         +38.0 ps
hold at FF                     +9.4 ps          +9.4 ps
synthesized cells              22,218           22,218
=============================  ===============  ===============

The lane carries more lines a cycle at the higher rate, so its power in the measured window rose
by 3%.

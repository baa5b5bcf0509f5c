The one-level block on the grade's RTL
======================================

The grade's RTL changes were made for both sizes, so release 1.0's flow was run again on them to see
that the one-level block still builds. Run onelevel4 was ``make eco check-route THREADS=6`` on main
at commit 865d5ac, in the project's own build folder beside other runs, 7.5 minutes from synthesis
to the ECO's timing.

=============================  ===================  ===================
figure                         signoff3 (0449ef1)   onelevel4 (865d5ac)
=============================  ===================  ===================
synthesized cells              94,020               96,068
flops                          15,778               16,082
placed cells                   112,064              112,538
setup at SS, func (flow)       +15.7 ps             +27.1 ps
hold at FF (flow)              +6.9 ps              +6.2 ps
router violations              0                    0
cells and SRAMs over the core  63.5%                64.2%
=============================  ===================  ===================

The route gate passes (``eco: violations 0, setup 27.1 ps, hold 6.2 ps``). The third fill slot of
each metadata cache and the deeper queues add 304 flops, and the frozen outline of release 1.0
(die 171.504 um x 274.860 um) now holds 14,801 um2 of scan-counted cells and 14,224 um2 of SRAMs,
64.2% of its core, just over the point that the utilization check allows. Release 1.0's whole
sign-off and its own checks were not run on this RTL; they must run before release 2.0, and the
utilization figure is the first item they will judge.

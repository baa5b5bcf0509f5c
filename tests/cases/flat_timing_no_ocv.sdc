# Bad input for check2-flat-timing: the functional constraints with the 5% derate on nets taken off and
# the setup uncertainty of core_clk cut to 15 ps. The check must fail on both, whatever the slack.
#     make check2-flat-timing TOP2_MODE_SDC=tests/cases/flat_timing_no_ocv.sdc
source constraints/iowaite_ime_func.sdc
set_timing_derate -early 1.0 -net_delay
set_timing_derate -late 1.0 -net_delay
set_clock_uncertainty -setup 15 [get_clocks core_clk]

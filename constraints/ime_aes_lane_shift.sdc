# ime_aes_lane scan shift mode: core_clk at 100 MHz, scan enabled
set core_period 10000
source constraints/ime_aes_lane_common.sdc

# Mode pins
# Every flop shifts and the clock gates are held open.
set_case_analysis 1 [get_ports scan_en]

# Port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival core_clk]
set shift_budget 5000

set lane_in [get_ports {in_* rst_n scan_in*}]
set lane_out [get_ports {done_* scan_out*}]
set_input_delay {*}$core_edge -max $shift_budget $lane_in
set_input_delay {*}$core_edge -min 0 $lane_in
set_output_delay {*}$core_edge -max $shift_budget $lane_out
set_output_delay {*}$core_edge -min 0 $lane_out

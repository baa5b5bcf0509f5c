# iowaite_ime scan shift mode: both clocks at 100 MHz, scan enabled
set core_period 10000
set reg_period 10000
source constraints/iowaite_ime_common.sdc

# Mode pins
# Every flop shifts, clock gates are held open, and the reset ports drive the flops directly.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# Port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival core_clk]
set reg_edge [at_mean_arrival reg_clk]

# Core domain ports, reset included, because test_mode passes core_rst_n straight to the flops
set core_in [get_ports {fe_* sched_* core_rst_n} -filter "direction == input"]
set core_out [get_ports {fe_* sched_*} -filter "direction == output"]
set scan_core_in {}
set scan_core_out {}
for {set chain 1} {$chain < 32} {incr chain} {
  lappend scan_core_in "scan_in\[$chain\]"
  lappend scan_core_out "scan_out\[$chain\]"
}
set_input_delay {*}$core_edge -max 5000 $core_in
set_input_delay {*}$core_edge -min 0 $core_in
set_input_delay {*}$core_edge -max 5000 [get_ports $scan_core_in]
set_input_delay {*}$core_edge -min 0 [get_ports $scan_core_in]
set_output_delay {*}$core_edge -max 5000 $core_out
set_output_delay {*}$core_edge -min 0 $core_out
set_output_delay {*}$core_edge -max 5000 [get_ports $scan_core_out]
set_output_delay {*}$core_edge -min 0 [get_ports $scan_core_out]

# Register domain ports and chain 0
set reg_in [get_ports {reg_req reg_write reg_addr* reg_wdata* reg_rst_n scan_in[0]}]
set reg_out [get_ports {reg_ack reg_rdata* scan_out[0]}]
set_input_delay {*}$reg_edge -max $reg_budget $reg_in
set_input_delay {*}$reg_edge -min 0 $reg_in
set_output_delay {*}$reg_edge -max $reg_budget $reg_out
set_output_delay {*}$reg_edge -min 0 $reg_out

# Resets
# With test_mode at 1 the reset ports drive the registers of both domains directly, and shift holds them
# inactive. A reset that reaches the other clock's registers is bounded like the held register inputs
# of the functional mode, by its own 5 ns budget plus one core period of this mode, and its hold is
# dropped. The bound had been the functional period, which made the layout's shift repair buffer the
# core reset's whole tree and slowed its functional paths.
set_max_delay [expr {5000 + $core_period}] -ignore_clock_latency -from [get_ports core_rst_n] -to [get_clocks reg_clk]
set_max_delay [expr {$reg_budget + $core_period}] -ignore_clock_latency -from [get_ports reg_rst_n] -to [get_clocks core_clk]
set_false_path -hold -from [get_ports core_rst_n] -to [get_clocks reg_clk]
set_false_path -hold -from [get_ports reg_rst_n] -to [get_clocks core_clk]

# The reset synchronizers are passed by in this mode, so the release of their clears is not timed here.
# The functional mode times it.
set_false_path -hold -from [get_ports {core_rst_n reg_rst_n}] -to [all_registers -async_pins]

# The resets also gate the outputs, which only matters in functional mode, where they pass the
# synchronizers first. In shift mode the resets stay inactive, and the 5 ns input and output budgets
# leave no time for these paths.
set_false_path -from [get_ports {core_rst_n reg_rst_n}] -to [all_outputs]

# iowaite_ime functional mode: core_clk at 1.41 GHz, scan and test held off
set core_period 709
set reg_period 10000
source constraints/iowaite_ime_common.sdc

# Mode pins
# Scan is off in functional mode, and the reset synchronizers drive the design.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival core_clk]
set reg_edge [at_mean_arrival reg_clk]

# West front end
set west_in [get_ports fe_* -filter "direction == input"]
set west_out [get_ports fe_* -filter "direction == output"]
set_input_delay {*}$core_edge -max 320 $west_in
set_input_delay {*}$core_edge -min 0 $west_in
set_output_delay {*}$core_edge -max 320 $west_out
set_output_delay {*}$core_edge -min 0 $west_out

# East scheduler
set east_in [get_ports sched_* -filter "direction == input"]
set east_out [get_ports sched_* -filter "direction == output"]
set_input_delay {*}$core_edge -max 285 $east_in
set_input_delay {*}$core_edge -min 0 $east_in
set_output_delay {*}$core_edge -max 285 $east_out
set_output_delay {*}$core_edge -min 0 $east_out

# South register port
set south_in [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set south_out [get_ports {reg_ack reg_rdata*}]
set_input_delay {*}$reg_edge -max $reg_budget $south_in
set_input_delay {*}$reg_edge -min 0 $south_in
set_output_delay {*}$reg_edge -max $reg_budget $south_out
set_output_delay {*}$reg_edge -min 0 $south_out

# Scan ports
# They carry nothing while scan_en is 0, and no budget applies to them in this mode. We bound their
# wires to one core period. The scan inputs keep their hold check against the clock of their chain, as
# in shift mode, so that the layout repairs the first link of each chain along with the functional
# paths. Hold is dropped at the scan outputs only.
set scan_inputs [get_ports scan_in*]
set scan_outputs [get_ports scan_out*]
set scan_core_in {}
for {set chain 1} {$chain < 32} {incr chain} {
  lappend scan_core_in "scan_in\[$chain\]"
}
set_input_delay {*}$core_edge 0 [get_ports $scan_core_in]
set_input_delay {*}$reg_edge 0 [get_ports {scan_in[0]}]
set_max_delay $core_period -ignore_clock_latency -from $scan_inputs
set_max_delay $core_period -ignore_clock_latency -to $scan_outputs
set_false_path -hold -to $scan_outputs

# Resets
# With test_mode at 0 the reset ports reach only the clear pins of the two reset synchronizers, the only
# flops with an asynchronous clear. We bound that wire like a crossing and drop hold. The asserting edge
# then passes the clear arc without a clock by design, which the 50 ns minimum reset covers.
set reset_ports [get_ports {core_rst_n reg_rst_n}]
set clear_pins [all_registers -async_pins]
set_max_delay $crossing_bound -ignore_clock_latency -from $reset_ports -to $clear_pins
set_false_path -hold -from $reset_ports -to $clear_pins

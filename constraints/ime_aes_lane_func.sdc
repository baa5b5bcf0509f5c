# ime_aes_lane functional mode: core_clk at 1.41 GHz, scan held off
set core_period 709
source constraints/ime_aes_lane_common.sdc

# Mode pins
# Scan is off in functional mode.
set_case_analysis 0 [get_ports scan_en]

# Port budgets from the mean clock arrival at the registers
# The top's share of each boundary stage: an input leaves a keystream register and passes the key
# addition, the basis change and up to 40 um of wire; a result passes the output select, the basis
# change back and the output register's setup. The specification derives both.
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival core_clk]
set input_budget 450
set output_budget 420

set lane_in [get_ports {in_* rst_n}]
set lane_out [get_ports done_*]
set_input_delay {*}$core_edge -max $input_budget $lane_in
set_input_delay {*}$core_edge -min 0 $lane_in
set_output_delay {*}$core_edge -max $output_budget $lane_out
set_output_delay {*}$core_edge -min 0 $lane_out

# Scan ports
# They carry nothing while scan_en is 0, and no budget applies to them in this mode. We bound their
# wires to one core period. The scan inputs keep their hold check against core_clk, as in shift mode,
# so that the layout repairs the first link of each chain along with the functional paths. Hold is
# dropped at the scan outputs only.
set scan_inputs [get_ports scan_in*]
set scan_outputs [get_ports scan_out*]
set_input_delay {*}$core_edge 0 $scan_inputs
set_max_delay $core_period -ignore_clock_latency -from $scan_inputs
set_max_delay $core_period -ignore_clock_latency -to $scan_outputs
set_false_path -hold -to $scan_outputs

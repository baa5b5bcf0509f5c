# iowaite_ime constraints shared by every mode (ps, fF)

# Clocks
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name reg_clk -period $reg_period [get_ports reg_clk]
set_clock_uncertainty -setup 21 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The hardened lane's timing views already carry its 5% on cells and wires, so the two-lane top takes
# its arcs at 1.0 and counts that OCV once. The flat netlist of both levels has no such cell.
set lane_models [get_lib_cells -quiet */ime_aes_lane]
if {[llength $lane_models]} {
  set_timing_derate -early 1.0 -cell_delay $lane_models
  set_timing_derate -late 1.0 -cell_delay $lane_models
}

# The SRAM macros have a typical view only, so they carry twice the derate of the cells, on their
# checks too. An early derate would shrink their hold time, so checks are derated late only.
set typical_only [get_lib_cells */fakeram*]
set_timing_derate -early 0.90 -cell_delay $typical_only
set_timing_derate -late 1.10 -cell_delay $typical_only
set_timing_derate -late 1.10 -cell_check $typical_only

# Drivers and loads at the boundary
# The hand-off timing models are written with ::boundary_driver at 0, because the driver would count in
# every arc of the model and the chip's own cells drive these ports.
if {![info exists ::boundary_driver] || $::boundary_driver} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]
set_load 10 [get_ports fe_* -filter "direction == output"]

# Clock domain crossings
# core_clk and reg_clk are asynchronous. Every path between them ends in a two-flop synchronizer or
# carries data that the four-phase handshake holds for several cycles of both clocks. We bound each
# crossing to one core period, well inside that hold time, and drop hold, which has no meaning there.
set crossing_bound 700
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks reg_clk]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]

# Register port
# Core data reaches reg_rdata behind a reg_clk mask. The four-phase handshake holds it stable, so the
# core side of this port is a crossing too. Its bound adds one core period to the port's own 5 ns budget,
# which counts in the arrival.
set reg_budget 5000
set held_outputs [get_ports reg_rdata*]
set_max_delay [expr {$reg_budget + $crossing_bound}] -ignore_clock_latency -from [get_clocks core_clk] -to $held_outputs
# Hold has no meaning on data that stays put for the whole transfer
set_false_path -hold -from [get_clocks core_clk] -to $held_outputs

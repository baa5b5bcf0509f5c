# ime_aes_lane constraints shared by every mode (ps, fF)

# Clock
# The lane's clk port carries the block's core_clk, so the clock keeps that name at both levels.
create_clock -name core_clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 21 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Drivers and loads at the boundary
# The hand-off timing models are written with ::boundary_driver at 0, because the driver would count in
# every arc of the model and the top's own cells drive these ports.
if {![info exists ::boundary_driver] || $::boundary_driver} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}

# Each result output runs up to 40 um to the output select in the keystream, about 7 fF of wire
set_load 10 [get_ports {done_*}]
set_load 4 [get_ports scan_out*]

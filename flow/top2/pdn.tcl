# Power grid of the two-lane top: the one-level block's grid, with the lanes' M6 supply pins fed from the
# M7 straps that cross them

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 {*}$m5_strap
add_pdn_stripe -grid core -layer M6 {*}$m6_strap
add_pdn_stripe -grid core -layer M7 {*}$m7_strap
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# pdngen stacks M6 to M7 cuts 34 nm apart where the deck asks for 45, so the cut pitch is set by hand.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch [list $m6_m7_cut_pitch $m6_m7_cut_pitch]

# SRAMs: their M4 supply rails join the M5 straps that cross them
define_pdn_grid -name macros -macro -cells $macro_masters -voltage_domains CORE \
  -halo [lrepeat 4 $macro_halo]
add_pdn_connect -grid macros -layers {M4 M5}

# Lanes: every crossing of a top M7 strap with a lane's M6 supply pin of its net gets a via stack
define_pdn_grid -name lanes -macro -cells $lane_block -voltage_domains CORE \
  -halo [lrepeat 4 $lane_halo]
add_pdn_connect -grid lanes -layers [list $lane_power_layer M7] \
  -cut_pitch [list $m6_m7_cut_pitch $m6_m7_cut_pitch]

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

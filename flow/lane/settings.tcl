# ime_aes_lane layout settings, by stage of the flow (um unless named)

# Kit: LVT cells, and the faster flavours that repair may take for critical paths
set platform_dir $::env(PLATFORM_DIR)
set extra_vt SLVT
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef
set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_L
set macro_masters {}
set design ime_aes_lane

# Floorplan: the outline from the measured cell area, flops counted as their scan twins
# The die stays on the top's macro grid (x_grid by y_grid), so that both copies, one of them mirrored,
# land on the same tracks and rows.
set core_utilization 0.62
set die_aspect 2.2
set core_margin 1.08
set row_height 0.27
set x_grid 0.432
set y_grid 2.16

# Pins: every signal and scan pin on the east edge, which faces the keystream logic, on M4
set pin_layers {M4 M4}
set pin_slot_pitch 0.384
set pin_length 0.4

# Power grid: M1 and M2 rails, M5 and M6 mesh; the M6 straps are the supply pins, which the top's M7
# straps cross
set rail_width 0.018
set m5_strap {-width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3}
set m6_strap {-width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513}

# Routing: every net on M2 to M5, and the nets between tree cells on M4 and M5. M6 holds only the
# supply straps, so that the top can route across the lanes on M6 and M7.
set signal_layers M2-M5
set clock_layers M4-M5
set route_trial_adjustment 0.25
set route_layer_fill 0.55
set route_adjustment_min 0.10
set route_adjustment_max 0.40
set route_crowded_share 1e-4

# Decaps and fillers of each threshold flavour, since a row's implant follows its cells
set decap_cells {}
set filler_cells {}
foreach flavour [concat L [string map {SLVT SL RVT R} $extra_vt]] {
  lappend decap_cells {*}[lmap size {10 6 4 2 1} { string cat DECAPx${size}_ASAP7_75t_ $flavour }]
  lappend filler_cells FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
set physical_cells [concat $tap_cell $decap_cells $filler_cells]

# Scan: six chains on the lane's own ports
set scan_chains 6
set scan_chain_limit 700
set scan_strip 5.4
set scan_order_corner FF
set scan_link_length 12
set scan_link_buffer BUFx2_ASAP7_75t_L

# Placement
set place_density 0.66
set tap_distance 25
set max_fanout 32

# Clock tree
set clock_rc_layers {M4 M5}
set clock_ndr_layers M4:M5
set clock_max_skew 30
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_cluster_size 24
set clock_cluster_diameter 20
set port_register_aim 20
set port_register_reach 1000
set late_leaf_aim 15
set late_leaf_rounds 3

# Repair after the tree: slack kept in hand for the routed wires, and the platform's delay cells, which
# the dont-use list bars with the other small cells, for hold
set setup_margin 10
set hold_margin 12
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

# ECO on the routed database
# Hold keeps 6 ps inside the lane, because flat timing across both levels reads hold 4 to 6 ps worse
# than the lane alone.
set eco_setup_margin 10
set eco_slew_margin 10
set eco_hold_margin 6
set eco_hold_rounds 3
set eco_hold_cell HB1xp67_ASAP7_75t_L

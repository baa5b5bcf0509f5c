# iowaite_ime layout settings, by stage of the flow (um unless named)

# Kit: LVT cells, and the faster flavours that repair may take for critical paths
set platform_dir $::env(PLATFORM_DIR)
set extra_vt SLVT
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef
set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_L
set macro_masters {fakeram_256x128 fakeram7_128x64 fakeram7_64x256 fakeram_32x46}

# Floorplan: outline from measured area, unless a fixed core size {width height} is given
# The outline is frozen with the grade's RTL at one lane (14,801 um2 of scan-counted cells and 14,224
# um2 of macros at 63%), so later RTL changes keep the die that the specification's area goal names.
set core_utilization 0.63
set die_aspect 1.6
set core_size {168.912 272.700}
set core_margin 2.16
set row_height 0.27
set x_grid 0.432
set y_grid 2.16

# Macros: halo kept free of cells, and clearance to the die edges
set macro_halo 2.16
set macro_edge_clearance 4.32
set macro_pair_gap 2.16
set cache_band_pitch 2.16

# Pins
set side_pin_layers {M4 M6}
set end_pin_layers {M5}
set pin_spacing 0.192
set clock_corner 6.0

# Power grid
set rail_width 0.018
set m5_strap {-width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3}
set m6_strap {-width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513}
set m7_strap {-width 0.544 -spacing 0.544 -pitch 10.8 -offset 5.4}
set m6_m7_cut_pitch 0.078

# Routing: the clock layers hold the nets between tree cells, and the leaves route with the signals
set signal_layers M2-M7
set clock_layers M6-M7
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

# Scan
set scan_chains 32
set scan_chain_limit 700
set scan_strip 10.8
set scan_order_corner FF
set scan_link_length 12
set scan_link_buffer BUFx2_ASAP7_75t_L

# Placement
set place_density 0.62
set tap_distance 25
set max_fanout 32

# Clock tree
# The trunk and branches run on M6 and M7, whose resistance the estimates take for every clock wire.
set clock_rc_layers {M6 M7}
set clock_ndr_layers M6:M7
set clock_max_skew 50
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set clock_cluster_size 24
set clock_cluster_diameter 30
set sram_clock_buffer BUFx12f_ASAP7_75t_L
set sram_clock_tolerance 10
set sram_clock_rounds 3
set port_register_aim 25
set port_register_reach 1000
set late_leaf_aim 20
set late_leaf_rounds 3

# Repair after the tree: slack kept in hand for the routed wires, and the platform's delay cells, which
# the dont-use list bars with the other small cells, for hold
set setup_margin 10
set hold_margin 10
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

# ECO on the routed database: margins for what sign-off's own extraction and timing read differently,
# and a delay cell for the ends that hold repair leaves
set eco_setup_margin 10
set eco_slew_margin 10
set eco_hold_margin 5
set eco_hold_rounds 3
set eco_hold_cell HB1xp67_ASAP7_75t_L

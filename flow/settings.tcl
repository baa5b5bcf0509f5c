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
set core_utilization 0.63
set die_aspect 1.6
set core_size {}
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
set m5_strap {-width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3}
set m6_strap {-width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513}
set m7_strap {-width 0.544 -spacing 0.544 -pitch 21.6 -offset 5.4}
set m6_m7_cut_pitch 0.078

# Routing
set signal_layers M2-M7
set clock_layers M4-M7

# Scan
set scan_chains 32
set scan_chain_limit 700
set scan_strip 10.8

# Placement
set place_density 0.62
set tap_distance 25
set max_fanout 32

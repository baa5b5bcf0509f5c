# Pins: front end on the west, scheduler on the east, register port and test on the south,
# core clock and reset at the north-east corner

# Side pins stay beside the logic band, between the two SRAM bands. The lanes stand inside the band and
# do not bound it.
set core [[ord::get_db_block] getCoreArea]
set core_y0 [expr {[$core yMin] / $dbu}]
set core_y1 [expr {[$core yMax] / $dbu}]
set south_top $core_y0
set north_bottom $core_y1
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ni $macro_masters} continue
  set box [$inst getBBox]
  if {[$box yMin] / $dbu < ($core_y0 + $core_y1) / 2} {
    set south_top [expr {max($south_top, [$box yMax] / $dbu)}]
  } else {
    set north_bottom [expr {min($north_bottom, [$box yMin] / $dbu)}]
  }
}
set side_region [format "%.3f-%.3f" $south_top $north_bottom]
set die [[ord::get_db_block] getDieArea]
set die_x1 [expr {[$die xMax] / $dbu}]

set_io_pin_constraint -pin_names [get_ports fe_*] -region left:$side_region
set_io_pin_constraint -pin_names [get_ports sched_*] -region right:$side_region
set_io_pin_constraint -pin_names [get_ports {reg_* scan_* test_mode}] -region bottom:*
set_io_pin_constraint -pin_names [get_ports {core_clk core_rst_n}] \
  -region top:[format "%.3f-%.3f" [expr {$die_x1 - $clock_corner}] $die_x1]
place_pins -hor_layers $side_pin_layers -ver_layers $end_pin_layers -min_distance $pin_spacing -corner_avoidance 0.5

# Macro placement of the two-lane top: the SRAM bands of the one-level block, the reorder buffer
# lowered beside itself on the keys, and the two lanes above the keys
source flow/macros.tcl

# Reorder buffer
# Stacked two high on each key, as in the one-level block, the reorder buffer rose to 101.5 um and left
# the lanes no room below the cache band. Side by side it stands one macro high: on each key the inner
# macro faces the key channel and the outer one faces the logic beside the key.
set rob_y [expr {[[[find_macro key0] getBBox] yMax] / $dbu + $cache_band_pitch}]
set pair_width [expr {2 * $slot_width + $macro_pair_gap}]
foreach {key west east} {key0 rob0 rob1 key1 rob2 rob3} {
  set box [[find_macro $key] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu - $pair_width / 2}]
  set x [expr {min(max($x, $left), $right - $pair_width)}]
  foreach name [list $west $east] {
    [find_macro $name] setPlacementStatus PLACED
  }
  put_macro $west $x $rob_y R0
  put_macro $east [expr {$x + $slot_width + $macro_pair_gap}] $rob_y MY
}

# Lanes
# Lane 0 stands as drawn, with its pins on its east edge, and lane 1 is mirrored, so both pin edges
# face the channel between them. The pair is centred in the core and rests above every SRAM beneath it.
# The lanes are found by master and taken in the order of their names, u_lane[0] first.
set lanes [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
  [lmap inst [[ord::get_db_block] getInsts] { expr {[[$inst getMaster] getName] eq $lane_block ? $inst : [continue]} }]]
if {[llength $lanes] != 2} {
  error "lanes: [llength $lanes] instances of $lane_block, two expected"
}
set lane_master [[lindex $lanes 0] getMaster]
set lane_width [expr {[$lane_master getWidth] / $dbu}]
set lane_height [expr {[$lane_master getHeight] / $dbu}]
set pair_x0 [expr {($core_x0 + $core_x1) / 2 - $lane_channel / 2 - $lane_width}]
set pair_x1 [expr {($core_x0 + $core_x1) / 2 + $lane_channel / 2 + $lane_width}]
set lane_y $core_y0
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] eq $lane_block} continue
  set box [$inst getBBox]
  if {[$box yMax] / $dbu < ($core_y0 + $core_y1) / 2 && [$box xMax] / $dbu > $pair_x0 && [$box xMin] / $dbu < $pair_x1} {
    set lane_y [expr {max($lane_y, [$box yMax] / $dbu + $lane_key_clearance)}]
  }
}
set lane_y [snap $lane_y $y_grid 1]
lassign $lanes lane0 lane1
place_macro -macro_name [$lane0 getName] -location [list [snap $pair_x0 $x_grid 1] $lane_y] -orientation R0
place_macro -macro_name [$lane1 getName] -location [list [snap [expr {$pair_x1 - $lane_width}] $x_grid 0] $lane_y] -orientation MY

puts [format "lanes: %.3f x %.3f each, channel %.2f um, bottom at %.3f" $lane_width $lane_height $lane_channel $lane_y]
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts [format "macro %-40s %-6s %9.3f %9.3f %9.3f %9.3f" [$inst getName] [$inst getOrient] \
      [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
  }
}

# Macro placement: cache band to the north, buffer and key band to the south
# Each pair of macros turns its pin edges (fakeram pins sit on one side, on M4) towards a shared channel.
# R0 has the pins on the west side and MY on the east side.

proc find_macro {name} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp "(^|\[./\])${name}(\[./\]|$)" [$inst getName]]} {
      return $inst
    }
  }
  error "macro $name not found"
}

# Snapping moves a macro towards the middle of the core, never towards an edge
proc snap {value grid upward} {
  if {$upward} {
    return [expr {ceil($value / $grid - 1e-6) * $grid}]
  }
  return [expr {floor($value / $grid + 1e-6) * $grid}]
}

proc put_macro {name x y orientation} {
  set inst [find_macro $name]
  lassign [macro_size $name] width height
  set x [snap $x $::x_grid [expr {$x + $width / 2 < ($::core_x0 + $::core_x1) / 2}]]
  set y [snap $y $::y_grid [expr {$y + $height / 2 < ($::core_y0 + $::core_y1) / 2}]]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
}

proc macro_size {name} {
  set master [[find_macro $name] getMaster]
  list [expr {[$master getWidth] / $::dbu}] [expr {[$master getHeight] / $::dbu}]
}

set core [[ord::get_db_block] getCoreArea]
set core_x0 [expr {[$core xMin] / $dbu}]
set core_y0 [expr {[$core yMin] / $dbu}]
set core_x1 [expr {[$core xMax] / $dbu}]
set core_y1 [expr {[$core yMax] / $dbu}]
set left [expr {$core_x0 + $macro_edge_clearance}]
set right [expr {$core_x1 - $macro_edge_clearance}]

# North band: counter cache in the west half, MAC cache in the east half
# Each way pair faces one channel, the two pairs stand back to back in the middle, and the tag macros
# sit under the channel mouth with their pins towards it.
lassign [macro_size ctr_data0] data_width data_height
lassign [macro_size ctr_tag0] tag_width tag_height
set cache_channel [expr {($right - $left - 4 * $data_width - $macro_pair_gap) / 2}]
set data_y [expr {$core_y1 - $macro_edge_clearance - $data_height}]
set tag_y [expr {$data_y - $cache_band_pitch - $tag_height}]
set x $left
foreach cache {ctr mac} {
  put_macro ${cache}_data0 $x $data_y MY
  put_macro ${cache}_tag0 [expr {$x + $data_width - $tag_width}] $tag_y MY
  set x [expr {$x + $data_width + $cache_channel}]
  put_macro ${cache}_data1 $x $data_y R0
  put_macro ${cache}_tag1 $x $tag_y R0
  set x [expr {$x + $data_width + $macro_pair_gap}]
}

# South band: write buffer and mask at the west end, then the keys under the lanes
# The reorder buffer stands on the two key macros, the first pair on key0 and the second on key1, and
# shares their pin channel. Six columns side by side left pin channels of 7 um at one lane, too narrow
# for the hold buffers in front of the pins.
lassign [macro_size wb_data0] buffer_width buffer_height
lassign [macro_size wb_mask] mask_width mask_height
lassign [macro_size rob0] slot_width slot_height
lassign [macro_size key0] key_width key_height
set south_channel [expr {($right - $left - 2 * $buffer_width - $mask_width - 2 * $key_width - $macro_pair_gap) / 3}]
set y [expr {$core_y0 + $macro_edge_clearance}]
set x $left
put_macro wb_data0 $x $y MY
set x [expr {$x + $buffer_width + $south_channel}]
put_macro wb_data1 $x $y R0
set x [expr {$x + $buffer_width + $macro_pair_gap}]
put_macro wb_mask $x $y MY
set x [expr {$x + $mask_width + $south_channel}]

put_macro key0 $x $y MY
set column_y [expr {$y + $key_height + $cache_band_pitch}]
foreach name {rob0 rob1} {
  put_macro $name [expr {[[[find_macro key0] getBBox] xMax] / $dbu - $slot_width}] $column_y MY
  set column_y [expr {$column_y + $slot_height + $cache_band_pitch}]
}
set x [expr {$x + $key_width + $south_channel}]
put_macro key1 $x $y R0
set column_y [expr {$y + $key_height + $cache_band_pitch}]
foreach name {rob2 rob3} {
  put_macro $name [expr {[[[find_macro key1] getBBox] xMin] / $dbu}] $column_y R0
  set column_y [expr {$column_y + $slot_height + $cache_band_pitch}]
}

puts [format "macros: cache channels %.2f um, south channels %.2f um" $cache_channel $south_channel]
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts [format "macro %-40s %-6s %9.3f %9.3f %9.3f %9.3f" [$inst getName] [$inst getOrient] \
      [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
  }
}

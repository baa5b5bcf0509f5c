# The lanes' surroundings: the channel between their pin edges, and the top's wires that cross them on M6
# and M7

proc lane_insts {} {
  lmap inst [[ord::get_db_block] getInsts] { expr {[[$inst getMaster] getName] eq $::lane_block ? $inst : [continue]} }
}

# Keystream channel between the lanes' pin edges, less the lanes' halo
proc channel_box {} {
  lassign [lsort -command {apply {{a b} {expr {[$a xMin] - [$b xMin]}}}} [lmap inst [lane_insts] { $inst getBBox }]] west east
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set halo [expr {round($::lane_halo * $dbu)}]
  list [expr {[$west xMax] + $halo}] [$west yMin] [expr {[$east xMin] - $halo}] [$west yMax]
}

# Wires over the lanes
# No cell can stand over a lane, so a net that crosses one runs up to about 120 um without a buffer, and
# only M6 and M7 are free there. For each net whose global route passes through a lane (more than
# lane_edge_reach um inside its outline, so that pin access at the edge does not count), the report gives
# the layers of its route there, and the worst path through the longest of them with the wire delay as the
# timer sees it.
proc report_lane_crossings {file} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {round($::lane_edge_reach * $dbu)}]
  set boxes [lmap inst [lane_insts] {
    set box [$inst getBBox]
    list [expr {[$box xMin] + $reach}] [expr {[$box yMin] + $reach}] [expr {[$box xMax] - $reach}] [expr {[$box yMax] - $reach}]
  }]
  set layers {}
  set crossing {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set inside 0
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      foreach lane $boxes {
        lassign $lane x0 y0 x1 y1
        if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
          dict incr layers [[$guide getLayer] getName]
          set inside 1
        }
      }
    }
    if {$inside} {
      set bbox [$net getTermBBox]
      lappend crossing [list [$net getName] [expr {([$bbox dx] + [$bbox dy]) / double($dbu)}]]
    }
  }
  set crossing [lsort -real -decreasing -index 1 $crossing]

  set report [open $file w]
  puts $report "nets crossing a lane: [llength $crossing]"
  puts $report "route cells over the lanes by layer: [lsort -stride 2 $layers]"
  puts $report [format "%-60s %10s %10s" net "span um" "slack ps"]
  foreach entry [lrange $crossing 0 19] {
    lassign $entry name span
    set path [lindex [find_timing_paths -through [get_nets $name] -path_delay max] 0]
    set slack [expr {$path eq "" ? "-" : [format %.1f [get_property $path slack]]}]
    puts $report [format "%-60s %10.1f %10s" $name $span $slack]
  }
  close $report
  foreach entry [lrange $crossing 0 2] {
    report_checks -through [get_nets [lindex $entry 0]] -fields {cap slew fanout} -digits 1 >> $file
  }
}

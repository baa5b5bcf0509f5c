# The lanes' surroundings: M7 over them carries the grid only, and the channel between them holds the
# keystream's entry and output logic and nothing else

# A routing blockage on each layer of lane_blocked_layers over every lane, made after the grid so that
# the straps still cross
proc block_lane_layers {} {
  set block [ord::get_db_block]
  set count 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::lane_block} continue
    set box [$inst getBBox]
    foreach name $::lane_blocked_layers {
      odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $name] \
        [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      incr count
    }
  }
  puts "lane blockages: $count on $::lane_blocked_layers"
}

# Keystream channel
# Left open, the channel filled with any logic, and 2,981 nets had to leave it through its two mouths,
# which hold about 2,556 tracks. It is fenced for the keystream's own cells: the u_keystream registers,
# the logic between the lanes' data inputs and the registers that feed it, and the logic between the
# lanes' outputs and the registers that take them. The walk stops at registers, macros and ports, and
# after channel_depth cells.
proc lane_data_pin {iterm} {
  set name [[$iterm getMTerm] getName]
  expr {![regexp {^(clk|rst_n|scan_en|scan_in|scan_out)} $name]}
}

proc stops_walk {inst} {
  set master [$inst getMaster]
  expr {[$master isBlock] || [regexp {^(SDF|DFF|ICG|ASYNC|TIE)} [$master getName]]}
}

proc channel_cells {} {
  set block [ord::get_db_block]
  set members {}
  set front {}
  foreach inst [$block getInsts] {
    if {[string match u_keystream.* [$inst getName]] && ![[$inst getMaster] isBlock]} {
      dict set members [$inst getName] $inst
    }
    if {[[$inst getMaster] getName] ne $::lane_block} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [lane_data_pin $iterm]} {
        lappend front [list [$iterm getNet] [$iterm isOutputSignal] 0]
      }
    }
  }
  while {[llength $front]} {
    set front [lassign $front entry]
    lassign $entry net forward depth
    if {$depth >= $::channel_depth || [llength [$net getBTerms]]} continue
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] == $forward} continue
      set inst [$iterm getInst]
      if {[dict exists $members [$inst getName]] || [stops_walk $inst]} continue
      dict set members [$inst getName] $inst
      foreach next [$inst getITerms] {
        if {[$next getNet] eq "NULL" || [$next isOutputSignal] != $forward} continue
        if {[[$next getNet] getSigType] in {POWER GROUND CLOCK}} continue
        lappend front [list [$next getNet] $forward [expr {$depth + 1}]]
      }
    }
  }
  dict values $members
}

proc channel_box {} {
  set lanes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $::lane_block} {
      lappend lanes [$inst getBBox]
    }
  }
  lassign [lsort -command {apply {{a b} {expr {[$a xMin] - [$b xMin]}}}} $lanes] west east
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set halo [expr {round($::lane_halo * $dbu)}]
  list [expr {[$west xMax] + $halo}] [$west yMin] [expr {[$east xMin] - $halo}] [$west yMax]
}

proc fence_channel {} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block keystream_channel]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region {*}[channel_box]
  set group [odb::dbGroup_create $region keystream_channel]
  set cells [channel_cells]
  foreach inst $cells {
    $group addInst $inst
  }
  puts "keystream channel: [llength $cells] cells fenced in [channel_box]"
}

# Cells that repair or the tree put inside the channel join its fence before legalization, since the
# fence would otherwise push them out and away from the nets they serve.
proc adopt_channel_cells {} {
  set block [ord::get_db_block]
  set group [$block findGroup keystream_channel]
  if {$group eq "NULL"} return
  lassign [channel_box] x0 y0 x1 y1
  set adopted 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock] || [$inst isFixed]} continue
    lassign [$inst getLocation] x y
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      $group addInst $inst
      incr adopted
    }
  }
  puts "keystream channel: $adopted cells adopted"
}

# Scan stitching of the two-lane top by location: chain 0 takes the reg_clk flops, and the top's own
# core_clk flops share the chains that the lanes leave free (top_core_chains). Chains 1 to 12 run through
# the lanes in the RTL. The core flops are ordered along a serpentine of horizontal strips and cut into
# equal runs, so each chain covers one compact patch. SDFH has only QN, so every link inverts the
# shifted data.

set block [ord::get_db_block]

# The clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_source {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} break
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
  }
  return ""
}

# Domains
set reg_flops {}
set core_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set source [clock_source [$inst findITerm CLK]]
  switch $source {
    reg_clk { lappend reg_flops $inst }
    core_clk { lappend core_flops $inst }
    default { error "scan: no clock port found behind [$inst getName]" }
  }
}
set core_chains [llength $top_core_chains]
set lane_room [expr {[llength $lane_chains] * $lane_chain_room}]
if {[llength $reg_flops] > $scan_chain_limit || [llength $core_flops] > $core_chains * $scan_chain_limit + $lane_room} {
  error "scan: [llength $reg_flops] reg_clk and [llength $core_flops] core_clk flops exceed 1 + $core_chains chains of $scan_chain_limit and $lane_room behind the lanes"
}

# Flops behind the lanes
# Only the flops beyond the top's own chains go there, each lane chain taking the unassigned flops
# nearest its scan output on the lane. They follow the lane, not lead it, because sign-off compares a
# hardened block's inputs with the RTL, where the lane's scan inputs come straight from the ports.
set surplus [expr {[llength $core_flops] - $core_chains * $scan_chain_limit}]
set lane_suffixes {}
if {$surplus > 0} {
  set free [dict create]
  foreach inst $core_flops {
    dict set free [$inst getId] $inst
  }
  set count [llength $lane_chains]
  for {set index 0} {$index < $count} {incr index} {
    set chain [lindex $lane_chains $index]
    set share [expr {($index + 1) * $surplus / $count - $index * $surplus / $count}]
    set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set lane_pin ""
    foreach iterm [$port_net getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock]} {
        set lane_pin $iterm
      }
    }
    if {$lane_pin eq ""} {
      error "scan: chain $chain leaves no lane at its scan output"
    }
    set box [$lane_pin getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set ranked [lsort -integer -index 0 [lmap inst [dict values $free] {
      lassign [$inst getLocation] x y
      list [expr {abs($x - $pin_x) + abs($y - $pin_y)}] $inst
    }]]
    set taken [lmap entry [lrange $ranked 0 [expr {$share - 1}]] { lindex $entry 1 }]
    foreach inst $taken {
      dict unset free [$inst getId]
    }
    dict set lane_suffixes $chain [list $lane_pin $taken]
  }
  set core_flops [dict values $free]
}

# Serpentine order
set strip [expr {round($scan_strip * [$block getDbUnitsPerMicron])}]
set keyed {}
foreach inst $core_flops {
  lassign [$inst getLocation] x y
  set row [expr {$y / $strip}]
  if {$row % 2} {
    set x [expr {-$x}]
  }
  lappend keyed [list $row $x $inst]
}
set ordered [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }]

set chains [dict create 0 $reg_flops]
set total [llength $ordered]
for {set index 0} {$index < $core_chains} {incr index} {
  set first [expr {$index * $total / $core_chains}]
  set last [expr {($index + 1) * $total / $core_chains - 1}]
  dict set chains [lindex $top_core_chains $index] [lrange $ordered $first $last]
}

# No chain may end on the first stage of a synchronizer, whose output is not yet settled
proc synchronizer_input {inst} {
  # The database escapes a bit index in a name (meta\[0\]), and the netlist does not
  regexp {(^|\.)meta(\\?\[\d+\\?\])?\$} [$inst getName]
}

# Links
set lengths {}
dict for {chain entry} $lane_suffixes {
  lassign $entry lane_pin flops
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set shift_net [$lane_pin getNet]
  $scan_out disconnect
  foreach inst $flops {
    [$inst findITerm SI] connect $shift_net
    set output [$inst findITerm QN]
    set shift_net [$output getNet]
    if {$shift_net eq "NULL"} {
      set shift_net [odb::dbNet_create $block "scan_link_${chain}_[$inst getId]"]
      $output connect $shift_net
    }
  }
  $scan_out connect $shift_net
  lappend lengths $chain:lane+[llength $flops]
}
dict for {chain flops} $chains {
  if {[llength $flops] && [synchronizer_input [lindex $flops end]]} {
    for {set index [expr {[llength $flops] - 2}]} {$index >= 0} {incr index -1} {
      if {![synchronizer_input [lindex $flops $index]]} {
        set flops [concat [lreplace $flops $index $index] [list [lindex $flops $index]]]
        break
      }
    }
  }
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set shift_net [$scan_in getNet]
  foreach inst $flops {
    [$inst findITerm SI] connect $shift_net
    set output [$inst findITerm QN]
    set shift_net [$output getNet]
    if {$shift_net eq "NULL"} {
      set shift_net [odb::dbNet_create $block "scan_link_${chain}_[$inst getId]"]
      $output connect $shift_net
    }
  }

  # The RTL ties scan_out low, and the tie cell goes with its net.
  set tied [$scan_out getNet]
  $scan_out disconnect
  if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0} {
    foreach iterm [$tied getITerms] {
      set tie [$iterm getInst]
      if {[string match TIE* [[$tie getMaster] getName]]} {
        odb::dbInst_destroy $tie
      }
    }
    if {[llength [$tied getITerms]] == 0} {
      odb::dbNet_destroy $tied
    }
  }
  $scan_out connect $shift_net
  lappend lengths $chain:[llength $flops]
}
puts "scan: [dict size $chains] chains of the top, lengths $lengths"

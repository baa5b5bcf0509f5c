# Scan stitching by location: chain 0 takes the reg_clk flops, chains 1 to 31 share the core_clk flops.
# The core flops are ordered along a serpentine of horizontal strips and cut into equal runs, so each
# chain covers one compact patch. SDFH has only QN, so every link inverts the shifted data.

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
set core_chains [expr {$scan_chains - 1}]
if {[llength $reg_flops] > $scan_chain_limit || [llength $core_flops] > $core_chains * $scan_chain_limit} {
  error "scan: [llength $reg_flops] reg_clk and [llength $core_flops] core_clk flops exceed $scan_chains chains of $scan_chain_limit"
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

set chains [list $reg_flops]
set total [llength $ordered]
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {$chain * $total / $core_chains}]
  set last [expr {($chain + 1) * $total / $core_chains - 1}]
  lappend chains [lrange $ordered $first $last]
}

# No chain may end on the first stage of a synchronizer, whose output is not yet settled
proc synchronizer_input {inst} {
  # The database escapes a bit index in a name (meta\[0\]), and the netlist does not
  regexp {(^|\.)meta(\\?\[\d+\\?\])?\$} [$inst getName]
}

# Links
set chain 0
set lengths {}
foreach flops $chains {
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
  lappend lengths [llength $flops]
  incr chain
}
puts "scan: [llength $chains] chains, lengths $lengths"

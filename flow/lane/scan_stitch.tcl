# Scan stitching of the lane by location: six chains on the lane's own ports, all in core_clk
# The flops are ordered along a serpentine of horizontal strips from north to south and cut into equal
# runs, so chain 0 takes the northern patch and chain 5 the southern one, near their ports at the two
# ends of the pin edge. SDFH has only QN, so every link inverts the shifted data. The lane has no
# synchronizer, so no chain can end on one.

set block [ord::get_db_block]
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}
if {[llength $flops] > $scan_chains * $scan_chain_limit} {
  error "scan: [llength $flops] flops exceed $scan_chains chains of $scan_chain_limit"
}

# Serpentine order, north first
set strip [expr {round($scan_strip * [$block getDbUnitsPerMicron])}]
set top [[$block getDieArea] yMax]
set keyed {}
foreach inst $flops {
  lassign [$inst getLocation] x y
  set row [expr {($top - $y) / $strip}]
  if {$row % 2} {
    set x [expr {-$x}]
  }
  lappend keyed [list $row $x $inst]
}
set ordered [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }]

# Links
set total [llength $ordered]
set lengths {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set first [expr {$chain * $total / $scan_chains}]
  set last [expr {($chain + 1) * $total / $scan_chains - 1}]
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set shift_net [$scan_in getNet]
  foreach inst [lrange $ordered $first $last] {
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
  lappend lengths [expr {$last - $first + 1}]
}
puts "scan: $scan_chains chains, lengths $lengths"

# Scan chain order after the tree: each chain keeps its flops, and visits the leaves of the tree under
# them from the latest clocked to the earliest, so that no shift link captures on a later edge than it
# launches on and few links need a hold buffer. Within a leaf the flops keep their order along the
# strips of the first stitch. Links that now run far get a buffer beside the flop that launches them,
# so that the flop's own net, which also carries its function, stays short.

# The flops of a chain in shift order, followed from its scan input through buffers and inverters,
# including the clock inverters that placement repair may put on a link
proc chain_flops {chain} {
  set block [ord::get_db_block]
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set flops {}
  set seen {}
  while {$net ne "NULL"} {
    set next ""
    set pending [list $net]
    while {[llength $pending]} {
      set pending [lassign $pending current]
      foreach iterm [$current getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]} {
          lappend pending [[$inst findITerm Y] getNet]
        } elseif {[[$iterm getMTerm] getName] eq "SI" && ![dict exists $seen [$inst getId]]} {
          set next $inst
        }
      }
    }
    if {$next eq ""} break
    dict set seen [$next getId] 1
    lappend flops $next
    set net [[$next findITerm QN] getNet]
  }
  return $flops
}

# The first stage of a synchronizer must not end a chain, since its output is not settled
proc synchronizer_input {inst} {
  # The database escapes a bit index in a name (meta\[0\]), and the netlist does not
  regexp {(^|\.)meta(\\?\[\d+\\?\])?\$} [$inst getName]
}

set block [ord::get_db_block]
set reordered {}
set long_links {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set flops [chain_flops $chain]
  if {![llength $flops]} continue

  # Leaves by clock net, latest first
  set groups {}
  foreach inst $flops {
    set pin [get_pins [$inst getName]/CLK]
    set latency [pin_latency $pin [get_property [lindex [get_property $pin clocks] 0] name] $scan_order_corner]
    dict lappend groups [[[$inst findITerm CLK] getNet] getName] [list $latency $inst]
  }
  set ranked {}
  dict for {leaf members} $groups {
    lappend ranked [list [mean [lmap member $members { lindex $member 0 }]] $members]
  }
  set order {}
  foreach group [lsort -real -decreasing -index 0 $ranked] {
    foreach member [lindex $group 1] {
      lappend order [lindex $member 1]
    }
  }
  if {[synchronizer_input [lindex $order end]]} {
    for {set index [expr {[llength $order] - 2}]} {$index >= 0} {incr index -1} {
      if {![synchronizer_input [lindex $order $index]]} {
        set order [concat [lreplace $order $index $index] [list [lindex $order $index]]]
        break
      }
    }
  }

  # Links: each SI on the QN net of the flop before it
  set shift_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set previous ""
  foreach inst $order {
    set input [$inst findITerm SI]
    $input disconnect
    $input connect $shift_net
    if {$previous ne ""} {
      lassign [$previous getLocation] x0 y0
      lassign [$inst getLocation] x1 y1
      if {abs($x1 - $x0) + abs($y1 - $y0) > $scan_link_length * [$block getDbUnitsPerMicron]} {
        lappend long_links [list $input $x0 $y0]
      }
    }
    set previous $inst
    set shift_net [[$inst findITerm QN] getNet]
    if {$shift_net eq "NULL"} {
      set shift_net [odb::dbNet_create $block "scan_link_${chain}_[$inst getId]"]
      [$inst findITerm QN] connect $shift_net
    }
  }

  # The scan output has a buffer of its own beside the last flop
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  $scan_out disconnect
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $scan_link_buffer] scan_out_buffer_$chain]
  [$buffer findITerm A] connect $shift_net
  set out_net [odb::dbNet_create $block scan_out_$chain]
  [$buffer findITerm Y] connect $out_net
  $scan_out connect $out_net
  $buffer setLocation {*}[[lindex $order end] getLocation]
  $buffer setPlacementStatus PLACED
  lappend reordered [llength $order]
}

# Long links
set dbu [$block getDbUnitsPerMicron]
foreach link $long_links {
  lassign $link input x y
  insert_buffer -buffer_cell $scan_link_buffer -load_pins [list [$input getName]] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name scan_link -net_name scan_link
}

# Buffers that fed only the old links go
set removed 0
set swept 1
while {$swept} {
  set swept 0
  foreach inst [$block getInsts] {
    if {![regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]} continue
    set output [[$inst findITerm Y] getNet]
    if {$output ne "NULL" && ([llength [$output getITerms]] > 1 || [llength [$output getBTerms]])} continue
    odb::dbInst_destroy $inst
    if {$output ne "NULL"} {
      odb::dbNet_destroy $output
    }
    incr removed
    set swept 1
  }
}
puts "scan order: [llength $reordered] chains reordered by clock latency, lengths $reordered, [llength $long_links] long links buffered, $removed buffers removed"

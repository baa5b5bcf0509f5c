# Clock tree stage of the two-lane top: trees for core_clk and reg_clk, SRAM and lane clocks on the
# register tree, then timing repair with the propagated clocks at both corners and legalization
set timing_corners {SS FF}
source flow/top2/setup.tcl
source flow/top2/lanes.tcl
source flow/top2/clock_report.tcl
source $::env(TREE_HOOKS)
set out $::env(FLOW_OUT)

read_db $out/place.odb
read_sdc $::env(FLOW_SDC)
source $platform_dir/setRC.tcl

# The platform's clock wire estimate (51 ohm/um) is far above the upper layers that carry the tree.
set_wire_rc -clock -layers $clock_rc_layers
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

# SRAM and lane clock pins leave the clock net here and join the register tree afterwards. Left on it,
# the tree builder gives the macros a tree of their own, clocked well before the flops beside them.
set block [ord::get_db_block]
set sram_clocks {}
set lane_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  if {[[$inst getMaster] getName] eq $lane_block} {
    lappend lane_clocks $pin [$pin getNet]
  } else {
    lappend sram_clocks $pin [$pin getNet]
  }
  $pin disconnect
}

# Tree
# The builder may spend skew on data paths unless it is bounded, and the plan allows 60 ps.
clock_tree_synthesis {*}[tree_options $clock_max_skew] -apply_ndr none -buf_list $clock_buffers \
  -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter

# Small gated groups
# The tree builder puts buffers behind a clock gate even where the gate could drive its few registers
# itself, and those registers then come about 40 ps after the mean (u_reorder_buffer.head behind its
# pointer gate at 404 ps, against a mean of 364, in the first layout of the split gates). A gate with at
# most gate_direct_sinks registers drives them directly, and the buffers behind it go. The registers
# must lie near the gate: the write buffer's ICGx1 u_pw_cg, driving 16 registers spread over 70 um,
# gave them a clock slew of 387 ps.
proc gated_subtree {net} {
  set buffers {}
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      lappend buffers $inst
      lassign [gated_subtree [[$inst findITerm Y] getNet]] more_buffers more_sinks
      lappend buffers {*}$more_buffers
      lappend sinks {*}$more_sinks
    } else {
      lappend sinks $iterm
    }
  }
  list $buffers $sinks
}

set gates [lmap inst [$block getInsts] { expr {[string match ICG* [[$inst getMaster] getName]] ? $inst : [continue]} }]
set flattened {}
foreach inst $gates {
  set gated [[$inst findITerm GCLK] getNet]
  if {$gated eq "NULL"} continue
  lassign [gated_subtree $gated] buffers sinks
  if {![llength $buffers] || [llength $sinks] > $gate_direct_sinks} continue
  lassign [$inst getLocation] gate_x gate_y
  set reach 0
  foreach sink $sinks {
    lassign [[$sink getInst] getLocation] x y
    set reach [expr {max($reach, abs($x - $gate_x) + abs($y - $gate_y))}]
  }
  if {$reach > $gate_direct_reach * [$block getDbUnitsPerMicron]} continue
  foreach sink $sinks {
    $sink disconnect
    $sink connect $gated
  }
  foreach buffer $buffers {
    set output [[$buffer findITerm Y] getNet]
    odb::dbInst_destroy $buffer
    if {$output ne "NULL"} {
      odb::dbNet_destroy $output
    }
  }
  lappend flattened [format "%s %d registers, %d buffers" [$inst getName] [llength $sinks] [llength $buffers]]
}
puts "small gated groups: [llength $flattened] gates drive their registers directly\n  [join $flattened "\n  "]"
estimate_parasitics -placement

# Trunk and branches
# Nets between tree cells carry the long runs, so they take the upper layers at double width and spacing.
create_ndr -name clock_trunk -width [list $clock_ndr_layers *2] -spacing [list $clock_ndr_layers *2]
set trunk_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set leaf 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] && ![regexp {^(BUF|HB|INV|CKINV|ICG)} [[[$iterm getInst] getMaster] getName]]} {
      set leaf 1
    }
  }
  if {!$leaf} {
    assign_ndr -ndr clock_trunk -net [$net getName]
    incr trunk_nets
  }
}
puts "clock trunk: $trunk_nets nets on $clock_layers with double width and spacing"

# The routers keep the trunk on the clock layers. Left free, trunk nets that cross a lane went round it
# on M4 and M5, where the estimates had priced M6 and M7, and came out up to 55 ps slower a stage.
keep_nets_to_layers [lmap net [$block getNets] {
  expr {[$net getNonDefaultRule] ne "NULL" && [[$net getNonDefaultRule] getName] eq "clock_trunk" ? [$net getName] : [continue]}
}] $clock_layers

# SRAM clocks
# Each macro gets a strong buffer of its own beside the leaf buffer nearest its clock pin, driven from
# the same branch. The buffer, not the branch, then drives the run to the macro, so the registers on
# that branch keep their arrival. Only leaves reached through buffers count, so no macro ends up behind
# a clock gate. A macro that is still clocked later than the registers on average moves up one level of
# the tree, because a late macro clock costs hold buffers on every one of its inputs.
proc clock_leaves {net} {
  set leaves {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB)} $master]} {
      set output [[$inst findITerm Y] getNet]
      set sinks [lmap load [$output getITerms] {
        expr {[string match SDF* [[[$load getInst] getMaster] getName]] ? $load : [continue]}
      }]
      if {[llength $sinks]} {
        lappend leaves $inst
      }
      lappend leaves {*}[clock_leaves $output]
    }
  }
  return $leaves
}

set dbu [$block getDbUnitsPerMicron]
set sram_buffers {}
foreach {pin root} $sram_clocks {
  set box [$pin getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set nearest ""
  set best 1e18
  foreach leaf [clock_leaves $root] {
    lassign [$leaf getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best} {
      set best $distance
      set nearest $leaf
    }
  }
  if {$nearest eq ""} {
    error "no ungated leaf under [$root getName] for [[$pin getInst] getName]"
  }
  set name sram_clock_[string map {. _} [regsub {\.u_macro$} [[$pin getInst] getName] ""]]
  # The buffer and its net need distinct names, or the written netlist declares one name twice.
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $sram_clock_buffer] ${name}_buffer]
  [$buffer findITerm A] connect [[$nearest findITerm A] getNet]
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $pin connect $net
  # A clock pin far from every leaf (the counter data macros' pins are about 90 um from the nearest
  # one) gets its buffer halfway there, since the whole run behind the buffer broke 60 ps of slew.
  lassign [$nearest getLocation] x y
  set reach 40
  if {$best > $reach * $dbu} {
    set x [expr {($x + $pin_x) / 2}]
    set y [expr {($y + $pin_y) / 2}]
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  lappend sram_buffers $buffer $pin
}
detailed_placement
estimate_parasitics -placement

set target [mean [dict values [register_latencies core_clk SS]]]
for {set round 0} {$round < $sram_clock_rounds} {incr round} {
  estimate_parasitics -placement
  set moved 0
  foreach {buffer pin} $sram_buffers {
    set latency [pin_latency [get_pins [$pin getName]] core_clk SS]
    set source [[$buffer findITerm A] getNet]
    set driver [lindex [lmap iterm [$source getITerms] { expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]} }] 0]
    if {$latency <= $target + $sram_clock_tolerance || $driver eq ""
        || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} continue

    # A level up must bring the macro nearer the registers' mean, or it stays
    set level [expr {[pin_latency [get_pins [$buffer getName]/A] core_clk SS]
                     - [pin_latency [get_pins [$driver getName]/A] core_clk SS]}]
    if {abs($latency - $level - $target) >= abs($latency - $target)} continue
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect [[$driver findITerm A] getNet]
    incr moved
  }
  if {!$moved} break
}
set hung {}
foreach {buffer pin} $sram_buffers {
  lappend hung [format "%-48s from %-28s %6.1f ps" [[$pin getInst] getName] [[[$buffer findITerm A] getNet] getName] \
    [pin_latency [get_pins [$pin getName]] core_clk SS]]
}
puts [format "sram clocks: register mean %.1f ps at SS\n  %s" $target [join $hung "\n  "]]

# Scan chains in the order of the tree
source flow/scan_order.tcl
detailed_placement

# Registers on port paths near the mean arrival
estimate_parasitics -placement
source flow/port_skew.tcl

# Late gated groups
# A gate whose registers come later than the mean by late_leaf_aim on average moves its own clock input
# one level up the tree, past the buffer that feeds it, unless its registers would then come earlier
# than the mean less late_leaf_aim. A few rounds on fresh estimates, as for the late leaves.
for {set round 0} {$round < $late_leaf_rounds} {incr round} {
  estimate_parasitics -placement
  set latencies [register_latencies core_clk SS]
  set target [mean [dict values $latencies]]
  set raised {}
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated eq "NULL"} continue
    set behind {}
    foreach sink [lindex [gated_subtree $gated] 1] {
      set pin [[$sink getInst] getName]/[[$sink getMTerm] getName]
      if {[dict exists $latencies $pin]} {
        lappend behind [dict get $latencies $pin]
      }
    }
    if {![llength $behind] || [mean $behind] <= $target + $late_leaf_aim} continue
    set feed [[$inst findITerm CLK] getNet]
    set leaf [lindex [lmap iterm [$feed getITerms] { expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]} }] 0]
    if {$leaf eq "" || ![regexp {^(BUF|HB)} [[$leaf getMaster] getName]]} continue
    set saved [expr {[pin_latency [get_pins [$inst getName]/CLK] core_clk SS] - [pin_latency [get_pins [$leaf getName]/A] core_clk SS]}]
    if {[mean $behind] - $saved < $target - $late_leaf_aim} continue
    [$inst findITerm CLK] disconnect
    [$inst findITerm CLK] connect [[$leaf findITerm A] getNet]
    lappend raised [format "%s %.1f ps late, %d registers, %.1f ps up" [$inst getName] [expr {[mean $behind] - $target}] \
      [llength $behind] $saved]
  }
  puts "late gated groups, round $round: [llength $raised] gates moved up a level\n  [join $raised "\n  "]"
  if {![llength $raised]} break
}

# Port registers behind a clock gate
# A late port register clocked straight from a clock gate has no leaf buffer to pass, so the gate's own
# clock input moves one level up the tree instead, where its registers stay no earlier than the mean less
# port_register_aim on average.
proc net_driver {net} {
  lindex [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]} }] 0
}

estimate_parasitics -placement
set latencies [register_latencies core_clk SS]
set target [mean [dict values $latencies]]
set gates {}
foreach pin [port_registers] {
  if {![dict exists $latencies $pin] || [dict get $latencies $pin] <= $target + $port_register_aim} continue
  set gate [net_driver [[[$block findInst [get_full_name [[get_pins $pin] instance]]] findITerm CLK] getNet]]
  if {$gate ne "" && [string match ICG* [[$gate getMaster] getName]]} {
    dict set gates [$gate getName] $gate
  }
}
set moved {}
dict for {name gate} $gates {
  set leaf [net_driver [[$gate findITerm CLK] getNet]]
  if {$leaf eq "" || ![regexp {^(BUF|HB)} [[$leaf getMaster] getName]]} continue
  set behind {}
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    set clock_pin [get_pins -quiet -of_objects [get_cells -quiet [[$iterm getInst] getName]] -filter "name == CLK"]
    if {[llength $clock_pin] && [dict exists $latencies [get_full_name $clock_pin]]} {
      lappend behind [dict get $latencies [get_full_name $clock_pin]]
    }
  }
  set saved [expr {[pin_latency [get_pins $name/CLK] core_clk SS] - [pin_latency [get_pins [$leaf getName]/A] core_clk SS]}]
  if {![llength $behind] || [mean $behind] - $saved < $target - $port_register_aim} continue
  [$gate findITerm CLK] disconnect
  [$gate findITerm CLK] connect [[$leaf findITerm A] getNet]
  lappend moved [format "%s %.1f ps late, %d registers, %.1f ps up" $name [expr {[mean $behind] - $target}] [llength $behind] $saved]
}
puts "port register gates: [llength $moved] moved up a level\n  [join $moved "\n  "]"

# Late launch registers
# A gate stands a few levels above its registers, so its enable has that much less time than a path
# between registers, and a register on a deep leaf launches every one of its paths late. A register
# that launches an end within launch_move_slack of failing moves one level up the tree, unless its own
# inputs would then fail or it would come earlier than the mean less gate_launch_aim. The bound is
# above zero because the routed wires take more than these estimates give.
proc setup_slack {pin} {
  set worst ""
  foreach path_end [find_timing_paths -to $pin -path_delay max -group_path_count 1 -endpoint_path_count 1] {
    set worst [get_property $path_end slack]
  }
  expr {$worst eq "" ? 1e9 : $worst}
}

set moved {}
set raised {}
for {set round 0} {$round < 3} {incr round} {
  estimate_parasitics -placement
  set target [mean [dict values [register_latencies core_clk SS]]]
  set starts {}
  foreach path_end [find_timing_paths -path_delay max -slack_max $launch_move_slack -group_path_count 2000 \
                      -endpoint_path_count 1] {
    set start [get_property $path_end startpoint]
    if {![get_property $start is_port]} {
      set name [get_full_name [$start instance]]
      if {![dict exists $raised $name]} {
        dict set starts $name [get_property $path_end slack]
      }
    }
  }
  set count 0
  dict for {name slack} $starts {
    dict set raised $name 1
    set inst [$block findInst $name]
    set clock_pin [get_pins -quiet $name/CLK]
    if {$inst eq "NULL" || ![llength $clock_pin]} continue
    set leaf [net_driver [[$inst findITerm CLK] getNet]]
    if {$leaf eq "" || ![regexp {^(BUF|HB)} [[$leaf getMaster] getName]]} continue
    set latency [pin_latency $clock_pin core_clk SS]
    set level [expr {$latency - [pin_latency [get_pins [$leaf getName]/A] core_clk SS]}]
    set inputs 1e9
    foreach input {D SI} {
      set pin [get_pins -quiet $name/$input]
      if {[llength $pin]} {
        set inputs [expr {min($inputs, [setup_slack $pin])}]
      }
    }
    if {$latency - $level < $target - $gate_launch_aim || $inputs - $level < $setup_margin} continue
    [$inst findITerm CLK] disconnect
    [$inst findITerm CLK] connect [[$leaf findITerm A] getNet]
    lappend moved [format "%s %.1f ps, %.1f ps up" $name $slack $level]
    incr count
  }
  if {!$count} break
}
puts "late launch registers: [llength $moved] moved up a level\n  [join $moved "\n  "]"

# Loaded tree nets
# The moves above hang registers and SRAM clock buffers on nets whose drivers the tree builder sized for
# fewer loads: in the first two-lane release a BUFx4 ended with 17 loads over 30 x 77 um, and its sinks
# saw 138 ps of slew at SS. A tree buffer whose sinks see more than clock_slew_aim takes the next
# stronger buffer, for a few rounds on fresh estimates. An SRAM's own clock buffer is left as it is: its
# slew comes from the wire to the macro's pin, which a stronger buffer hardly shortens.
proc sink_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || [[[$iterm getInst] getMaster] isBlock]} continue
    set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    if {[llength $pin]} {
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
  }
  return $worst
}

set resized {}
for {set round 0} {$round < $clock_slew_rounds} {incr round} {
  estimate_parasitics -placement
  set count 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [net_driver $net]
    if {$driver eq ""} continue
    set master [[$driver getMaster] getName]
    set step [lsearch -exact $clock_buffers $master]
    if {$step < 0 || $step == [llength $clock_buffers] - 1} continue
    set slew [sink_slew $net]
    if {$slew <= $clock_slew_aim} continue
    set stronger [lindex $clock_buffers [expr {$step + 1}]]
    replace_cell [$driver getName] $stronger
    lappend resized [format "%s %s to %s, %d loads, %.1f ps" [$driver getName] $master $stronger \
      [expr {[llength [$net getITerms]] - 1}] $slew]
    incr count
  }
  if {!$count} break
}
set over {}
estimate_parasitics -placement
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" && [sink_slew $net] > $clock_slew_aim} {
    lappend over [format "%s %.1f ps" [$net getName] [sink_slew $net]]
  }
}
puts "loaded tree nets: [llength $resized] drivers resized, [llength $over] nets still over $clock_slew_aim ps\n  [join [concat $resized $over] "\n  "]"

# Lane clocks
# A lane's registers sit behind its own tree, so its clock pin must see the clock earlier than the top's
# registers by the lane's tree delay (its timing model's clock tree arcs at SS). The pin is fed by a
# chain of strong buffers, one every lane_clock_step um, from the ungated tree net whose arrival leaves
# room for the chain. The source is chosen on an estimate of the chain and then again on the measured
# error, a few rounds at most.
proc tree_nets {net} {
  set nets [list $net]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {![regexp {^BUF} [[$inst getMaster] getName]]} continue
    set output [[$inst findITerm Y] getNet]
    if {$output ne "NULL" && [$output getSigType] eq "CLOCK"} {
      lappend nets {*}[tree_nets $output]
    }
  }
  return $nets
}

proc net_driver_location {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getLocation]
    }
  }
  set box [[lindex [$net getBTerms] 0] getBBox]
  list [$box xMin] [$box yMin]
}

# Arrival at SS at the sinks of a net, as the mean over its buffer inputs
proc net_arrival {net} {
  set arrivals {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set latency [pin_latency [get_pins [$iterm getName]] core_clk SS]
    if {$latency ne ""} {
      lappend arrivals $latency
    }
  }
  expr {[llength $arrivals] ? [mean $arrivals] : ""}
}

proc chain_stages {net pin} {
  lassign [net_driver_location $net] x0 y0
  set box [$pin getBBox]
  set length [expr {(abs([$box xMin] - $x0) + abs([$box yMin] - $y0)) / double([[ord::get_db_block] getDbUnitsPerMicron])}]
  expr {max(1, int(ceil($length / $::lane_clock_step)))}
}

# A chain buffer that would stand over a macro or a lane, where no row is, moves to the nearest edge of
# its halo instead. Its wire still crosses on the clock layers.
proc clear_of_blocks {x y} {
  set block [ord::get_db_block]
  set halo [expr {round($::lane_halo * [$block getDbUnitsPerMicron])}]
  for {set pass 0} {$pass < 3} {incr pass} {
    set moved 0
    foreach inst [$block getInsts] {
      if {![[$inst getMaster] isBlock]} continue
      set box [$inst getBBox]
      set x0 [expr {[$box xMin] - $halo}]
      set y0 [expr {[$box yMin] - $halo}]
      set x1 [expr {[$box xMax] + $halo}]
      set y1 [expr {[$box yMax] + $halo}]
      if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} continue
      set exits [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
                      [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]
      lassign [lindex [lsort -integer -index 0 $exits] 0] - x y
      set moved 1
    }
    if {!$moved} break
  }
  list $x $y
}

# Chain buffers are legalized once and then held FIRM, so that no later legalization moves them and
# changes the lane's arrival.
proc build_chain {source pin name} {
  set block [ord::get_db_block]
  lassign [net_driver_location $source] x0 y0
  set box [$pin getBBox]
  set y1 [expr {([$box yMin] + [$box yMax]) / 2}]
  # The last buffer stands inside the keystream channel, clear of the lane's halo
  lassign [channel_box] channel_x0 - channel_x1
  set x1 [expr {max($channel_x0 + $::lane_halo * [$block getDbUnitsPerMicron], min($channel_x1 - $::lane_halo * [$block getDbUnitsPerMicron], ([$box xMin] + [$box xMax]) / 2))}]
  set stages [chain_stages $source $pin]
  set net $source
  set buffers {}
  for {set stage 1} {$stage <= $stages} {incr stage} {
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::lane_clock_buffer] ${name}_buffer_$stage]
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block ${name}_$stage]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    set share [expr {double($stage) / $stages}]
    $buffer setLocation {*}[clear_of_blocks [expr {round($x0 + $share * ($x1 - $x0))}] [expr {round($y0 + $share * ($y1 - $y0))}]]
    $buffer setPlacementStatus PLACED
    lappend buffers $buffer
  }
  $pin connect $net
  detailed_placement
  foreach buffer $buffers {
    $buffer setPlacementStatus FIRM
  }
  return $stages
}

proc remove_chain {pin} {
  set net [$pin getNet]
  $pin disconnect
  while {$net ne "NULL" && [string match lane_clock_* [$net getName]]} {
    set driver [lindex [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]} }] 0]
    set above [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $above
  }
}

estimate_parasitics -placement
set register_mean [mean [dict values [register_latencies core_clk SS]]]
lassign [lane_tree_delay SS $lane_clock_slew] lane_early lane_late
set lane_target [expr {$register_mean - ($lane_early + $lane_late) / 2}]
set hung {}
foreach {pin root} $lane_clocks {
  set name lane_clock_[regsub -all {[^A-Za-z0-9]+} [[$pin getInst] getName] _]
  set candidates {}
  # The port's own net is left out: a chain on it loads the root and delays every register.
  foreach net [tree_nets $root] {
    if {[string match lane_clock_* [$net getName]] || [llength [$net getBTerms]]} continue
    set arrival [net_arrival $net]
    if {$arrival ne ""} {
      lappend candidates [list $net $arrival]
    }
  }
  set bias 0.0
  set sources {}
  set tried {}
  set kept ""
  set kept_error 1e9
  for {set round 0} {$round < $lane_clock_rounds} {incr round} {
    set best ""
    set best_error 1e9
    foreach candidate $candidates {
      lassign $candidate net arrival
      set error [expr {abs($arrival + [chain_stages $net $pin] * $lane_clock_stage_ps + $bias - $lane_target)}]
      if {$error < $best_error} {
        set best_error $error
        set best $net
      }
    }
    if {$best in $sources} break
    lappend sources $best
    if {[$pin getNet] ne "NULL"} {
      remove_chain $pin
    }
    set stages [build_chain $best $pin $name]
    set built $best
    estimate_parasitics -placement
    set measured [pin_latency [get_pins [$pin getName]] core_clk SS]
    lappend tried [format "%s %d stages %.1f ps" [$best getName] $stages $measured]
    if {abs($measured - $lane_target) < $kept_error} {
      set kept $best
      set kept_error [expr {abs($measured - $lane_target)}]
    }
    if {abs($measured - $lane_target) <= $lane_clock_tolerance} break
    set bias [expr {$bias + $measured - $lane_target}]
  }

  # The chain that came nearest stays
  if {$kept ne $built} {
    remove_chain $pin
    build_chain $kept $pin $name
    estimate_parasitics -placement
    lappend tried [format "back to %s %.1f ps" [$kept getName] [pin_latency [get_pins [$pin getName]] core_clk SS]]
  }
  lappend hung [format "%s target %.1f ps, tried %s" [[$pin getInst] getName] $lane_target [join $tried ", "]]
}
puts [format "lane clocks: register mean %.1f ps at SS, lane tree %.1f to %.1f ps\n  %s" $register_mean $lane_early \
  $lane_late [join $hung "\n  "]]

# Port budgets follow the tree from here on
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

set reports $out/reports
file mkdir $reports
report_clock_tree $reports/cts_tree_before_repair.txt
report_two_levels $reports/cts_levels_before_repair.txt

# Repair: setup at the slow corner, then hold at both with a margin for the routed wires
repair_design
repair_timing -setup -setup_margin $setup_margin
unset_dont_use [get_lib_cells $hold_cells]
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
global_connect

# Reports
estimate_parasitics -placement
report_clock_tree $reports/cts_tree.txt
report_two_levels $reports/cts_levels.txt
report_stage_timing $reports/cts_timing.txt
report_cts -out_file $reports/cts_builder.txt

write_db $out/cts.odb
write_def $out/cts.def

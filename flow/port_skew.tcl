# Late registers: port budgets count from the mean clock arrival at the registers, and the plan allows
# 60 ps of skew. Port registers that the tree clocks later than the mean by port_register_aim move one
# level up the tree, past their leaf buffer. Leaf buffers whose registers come late by late_leaf_aim on
# average move up a level themselves, in a few rounds on fresh estimates, because a leaf behind two late
# buffers needs two moves.
set latencies [register_latencies core_clk SS]
set target [mean [dict values $latencies]]
set moved [move_late_sinks [port_registers] $latencies $target $port_register_aim $port_register_reach]
puts "port registers: mean [format %.1f $target] ps at SS, [llength $moved] moved up past their leaf buffer\n  [join $moved "\n  "]"

for {set round 0} {$round < $late_leaf_rounds} {incr round} {
  estimate_parasitics -placement
  set latencies [register_latencies core_clk SS]
  set moved [move_late_leaves $latencies [mean [dict values $latencies]] $late_leaf_aim]
  puts "late leaves, round $round: [llength $moved] moved up a level\n  [join $moved "\n  "]"
  if {![llength $moved]} break
}

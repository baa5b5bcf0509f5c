# Late registers: port budgets count from the mean clock arrival at the registers, and the plan allows
# 60 ps of skew, so registers that the tree clocks well after the mean move one level up the tree. Port
# registers move beyond port_register_aim, all others beyond late_register_aim, in a few rounds on fresh
# estimates, because a group behind two late buffers needs two moves.
set latencies [register_latencies core_clk SS]
set target [mean [dict values $latencies]]
set moved [move_late_sinks [port_registers] $latencies $target $port_register_aim]
puts "port registers: mean [format %.1f $target] ps at SS, [llength $moved] moved up past their leaf buffer\n  [join $moved "\n  "]"

for {set round 0} {$round < $late_register_rounds} {incr round} {
  estimate_parasitics -placement
  set latencies [register_latencies core_clk SS]
  set moved [move_late_sinks [dict keys $latencies] $latencies $target $late_register_aim]
  puts "late registers, round $round: [llength $moved] moved up past their leaf buffer\n  [join [lrange $moved 0 19] "\n  "]"
  if {![llength $moved]} break
}

# Port registers: port budgets count from the mean clock arrival at the registers, so the registers on
# port paths must stay close to it. One that the tree clocks later than the mean by more than
# port_register_aim moves one level up the tree, past its leaf buffer. A leaf that a clock gate drives
# stays, since moving past the gate would change the function.
set latencies [register_latencies core_clk SS]
set target [mean [dict values $latencies]]
set block [ord::get_db_block]
set moved {}
foreach pin [port_registers] {
  if {![dict exists $latencies $pin] || [dict get $latencies $pin] <= $target + $port_register_aim} continue
  set inst [$block findInst [get_full_name [[get_pins $pin] instance]]]
  set clock_pin [$inst findITerm CLK]
  set leaf [$clock_pin getNet]
  set driver [lindex [lmap iterm [$leaf getITerms] { expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]} }] 0]
  if {$driver eq "" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} continue
  $clock_pin disconnect
  $clock_pin connect [[$driver findITerm A] getNet]
  lappend moved [format "%s %.1f ps" [$inst getName] [expr {[dict get $latencies $pin] - $target}]]
}
puts "port registers: mean [format %.1f $target] ps at SS, [llength $moved] moved up past their leaf buffer\n  [join $moved "\n  "]"

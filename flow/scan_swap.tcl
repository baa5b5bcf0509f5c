# Scan flops: every DFFHQN is replaced by its SDFH twin, with the same name, clock, data and inverted output.
# The twins have two more pins, so odb cannot swap the master in place. Chains are stitched after the first
# global placement. Until then SE joins scan_en and SI stays open.

set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# A flop behind a clock gate whose enable is tied low never captures, and no mode gives the timer a clock
# for it, so it would leave the next link of its chain untimed. It stays a plain flop outside the chains.
proc gated_off {inst} {
  foreach iterm [[[$inst findITerm CLK] getNet] getITerms] {
    set gate [$iterm getInst]
    if {![$iterm isOutputSignal] || ![string match ICG* [[$gate getMaster] getName]]} continue
    foreach source [[[$gate findITerm ENA] getNet] getITerms] {
      if {[$source isOutputSignal] && [string match TIELO* [[[$source getInst] getMaster] getName]]} {
        return 1
      }
    }
  }
  return 0
}

set swapped 0
set left_out 0
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_L$} [[$inst getMaster] getName] -> drive]} continue
  if {[gated_off $inst]} {
    incr left_out
    continue
  }
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set twin [odb::dbInst_create $block [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_L] $name]
  foreach {pin net} $nets {
    [$twin findITerm $pin] connect $net
  }
  [$twin findITerm SE] connect $scan_enable
  incr swapped
}
puts "scan: $swapped flops swapped to scan flops, $left_out behind clock gates tied off left out"

# Bad input for check-scan-shift: one scan flop of chain 7 loses its scan enable, so it captures
# functional data in shift mode while the stitch order stays intact. The layout tool runs it with
# GOOD_DB and BAD_DB set (make scan-enable-cut), and BAD_DB then goes to the check as CHECK_DB.
# CUT_CHAIN names another chain, such as chain 1 of the lane for check2-scan-shift, where both lane
# copies then carry the cut (make scan-enable-cut-lane).
read_db $::env(GOOD_DB)
set block [ord::get_db_block]

# Next flop of a chain: the one whose scan input hangs on this net, directly or through hold buffers,
# buffers and inverters
proc next_flop {net depth} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      return [$iterm getInst]
    }
  }
  if {$depth == 0} {
    return ""
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "A" && [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
      set flop [next_flop [[$inst findITerm Y] getNet] [expr {$depth - 1}]]
      if {$flop ne ""} {
        return $flop
      }
    }
  }
  return ""
}

set chain [expr {[info exists ::env(CUT_CHAIN)] ? $::env(CUT_CHAIN) : 7}]
set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
for {set step 0} {$step < 200} {incr step} {
  set flop [next_flop $net 4]
  if {$flop eq ""} {
    error "chain $chain ends after $step flops"
  }
  set net [[$flop findITerm QN] getNet]
}
[$flop findITerm SE] disconnect
[$flop findITerm SE] connect [odb::dbNet_create $block scan_enable_cut]
puts "scan enable cut at [$flop getName]"
write_db $::env(BAD_DB)

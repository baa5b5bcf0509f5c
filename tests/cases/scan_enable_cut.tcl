# Bad input for check-scan-shift: one scan flop of chain 7 loses its scan enable, so it captures
# functional data in shift mode while the stitch order stays intact. The layout tool runs it with
# GOOD_DB and BAD_DB set, and BAD_DB then goes to the check as CHECK_DB.
read_db $::env(GOOD_DB)
set block [ord::get_db_block]

set net [[$block findBTerm "scan_in\[7\]"] getNet]
for {set step 0} {$step < 200} {incr step} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      set flop [$iterm getInst]
    }
  }
  set net [[$flop findITerm QN] getNet]
}
[$flop findITerm SE] disconnect
[$flop findITerm SE] connect [odb::dbNet_create $block scan_enable_cut]
puts "scan enable cut at [$flop getName]"
write_db $::env(BAD_DB)

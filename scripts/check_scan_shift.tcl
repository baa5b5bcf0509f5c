# Netlist and chain order of a stitched iowaite_ime, for the scan shift simulation
source flow/settings.tcl
set database $::env(CHECK_DB)
set out $::env(CHECK_OUT)
# A hardened block has chains of its own
if {[info exists ::env(CHECK_CHAINS)]} {
  set scan_chains $::env(CHECK_CHAINS)
}

if {[file extension $database] eq ".def"} {
  read_lef $lef_dir/asap7_tech_1x_201209.lef
  read_lef $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef
  foreach vt $extra_vt {
    read_lef $lef_dir/asap7sc7p5t_28_[string map {SLVT SL RVT R} $vt]_1x_220121a.lef
  }
  foreach macro $macro_masters {
    read_lef $lef_dir/$macro.lef
  }
  read_def $database
} else {
  read_db $database
}
set block [ord::get_db_block]

# An instance that shares its name with a net can't be compiled by the simulator, so it gets a suffix
# in this copy. Only names change.
set renamed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$block findNet $name] ne "NULL"} {
    $inst rename ${name}_cell
    incr renamed
  }
}
puts "instances renamed apart from nets: $renamed"
write_verilog $out/netlist.v

# Chains, followed from each scan_in through buffers and inverters. Every scan flop inverts (QN), and so
# does every inverter on a link, so the chain's polarity is the parity of both. A chain that enters a
# hardened block at its scan_in[j] goes on from its scan_out[j], and the block's own chain j is listed.
proc next_links {net inverted} {
  set links {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] && [string match scan_in* [[$iterm getMTerm] getName]]} {
      lappend links [list block [list $inst [[$iterm getMTerm] getName]] $inverted]
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
      set flip [expr {$inverted ^ [regexp {INV} $master]}]
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend links {*}[next_links [$output getNet] $flip]
        }
      }
    } elseif {[[$iterm getMTerm] getName] eq "SI"} {
      lappend links [list flop $inst $inverted]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend links [list port [$bterm getName] $inverted]
    }
  }
  return $links
}

set table [open $out/chains.txt w]
set scan_flops 0
foreach inst [$block getInsts] {
  incr scan_flops [string match SDF* [[$inst getMaster] getName]]
}
puts $table "scan_flops $scan_flops"
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set inverted 0
  set end "open"
  while {$net ne "NULL" && $length <= $scan_chain_limit} {
    set links [next_links $net $inverted]
    if {[llength $links] != 1} {
      set end "[llength $links] loads"
      break
    }
    lassign [lindex $links 0] kind next inverted
    if {$kind eq "port"} {
      set end $next
      break
    }
    if {$kind eq "block"} {
      lassign $next inst pin
      puts $table "via $chain [$inst getName] $pin"
      set net [[$inst findITerm [string map {scan_in scan_out} $pin]] getNet]
      continue
    }
    incr length
    set inverted [expr {!$inverted}]
    set net [[$next findITerm QN] getNet]
  }
  puts $table "chain $chain $length $inverted $end"
}
close $table

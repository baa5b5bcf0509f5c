# Pins of the lane: every signal and scan pin on the east edge, in a fixed order about its middle
# The top places lane 0 as is and lane 1 mirrored about the y axis, so both pin edges face the channel
# between them, next to the keystream logic, and the order along y is the same in both copies. Each
# byte of the entry state, the entry key and the result lie side by side, since the basis changes at
# the top work byte by byte. The tags and the controls follow towards the middle, where clk sits, and
# the scan ports take the two ends.

proc bits {port high low} {
  set names {}
  for {set bit $high} {$bit >= $low} {incr bit -1} {
    lappend names "$port\[$bit\]"
  }
  return $names
}

proc byte_pins {byte} {
  set names {}
  foreach state [bits in_state [expr {8 * $byte + 7}] [expr {8 * $byte}]] \
          key [bits in_key [expr {8 * $byte + 7}] [expr {8 * $byte}]] \
          result [bits done_state [expr {8 * $byte + 7}] [expr {8 * $byte}]] {
    lappend names $state $key $result
  }
  return $names
}

proc tag_pins {high low} {
  set names {}
  foreach tag [bits in_tag $high $low] result [bits done_tag $high $low] {
    lappend names $tag $result
  }
  return $names
}

# Order from north to south
set order {}
foreach chain {0 1 2} {
  lappend order "scan_in\[$chain\]" "scan_out\[$chain\]"
}
for {set byte 15} {$byte >= 8} {incr byte -1} {
  lappend order {*}[byte_pins $byte]
}
lappend order {*}[tag_pins 15 8] in_load rst_n clk scan_en done_valid {*}[tag_pins 7 0]
for {set byte 7} {$byte >= 0} {incr byte -1} {
  lappend order {*}[byte_pins $byte]
}
foreach chain {3 4 5} {
  lappend order "scan_in\[$chain\]" "scan_out\[$chain\]"
}

set block [ord::get_db_block]
if {[llength $order] != [llength [$block getBTerms]] || [llength [lsort -unique $order]] != [llength $order]} {
  error "pins: the order names [llength $order] ports, the lane has [llength [$block getBTerms]]"
}

# Placement
# Pins take M4 and M6 in turn and stand pin_slot_pitch / 2 apart along the edge, centred on clk,
# which is the middle entry of the order. Each is then set on the nearest track of its layer.
set die [$block getDieArea]
set die_x1 [expr {[$die xMax] / $dbu}]
set middle [expr {([$die yMin] + [$die yMax]) / 2.0 / $dbu}]
set step [expr {$pin_slot_pitch / 2.0}]
set centre [lsearch -exact $order clk]
set index 0
foreach name $order {
  set layer [lindex $pin_layers [expr {$index % 2}]]
  set width [expr {[[[ord::get_db_tech] findLayer $layer] getWidth] / $dbu}]
  set y [expr {$middle + ($centre - $index) * $step}]
  place_pin -pin_name $name -layer $layer -location [list [expr {$die_x1 - $pin_length / 2}] $y] \
    -pin_size [list $pin_length $width] -force_to_die_boundary
  incr index
}
puts [format "pins: %d on the east edge from y %.3f to %.3f, clk at %.3f" [llength $order] \
  [expr {$middle - $centre * $step}] [expr {$middle + ($index - 1 - $centre) * $step}] $middle]

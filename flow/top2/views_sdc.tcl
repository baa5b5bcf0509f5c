# Constraints of the two-lane top in one mode as the layout resolves them: the port budgets' reference
# register stands in place of the sign-off helper, so the file reads without it
set mode $::env(VIEW_MODE)
set timing_corners {SS TT FF}
source flow/top2/setup.tcl
set out $::env(FLOW_OUT)
set views $::env(VIEWS_OUT)
set view $::env(VIEW_NAME)

read_db $out/final.odb
source $platform_dir/setRC.tcl
foreach corner $timing_corners {
  read_spef -corner $corner $views/${view}_$corner.spef
}
set ::clock_tree_built 1
read_sdc constraints/iowaite_ime_$mode.sdc
set_propagated_clock [all_clocks]
write_sdc -digits 3 $views/${view}_$mode.sdc.written

# The boundary driver is written with the name of its library, which holds the corner, so the name is
# dropped and the file serves every corner.
set input [open $views/${view}_$mode.sdc.written]
set constraints [read $input]
close $input
regsub -all {set_driving_cell -library \S+ } $constraints {set_driving_cell } constraints
set output [open $views/${view}_$mode.sdc w]
puts -nonewline $output $constraints
close $output
file delete $views/${view}_$mode.sdc.written

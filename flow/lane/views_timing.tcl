# Timing view of the lane at one corner: a Liberty model, and the extracted SPEF of the routed lane
# Each corner is written in a session of its own, since with several corners loaded every model takes
# the slow corner's clock-to-output. A database from before routing (VIEW_STAGE) is timed on estimated
# wires, for early views only.
set corner $::env(VIEW_CORNER)
set timing_corners [list $corner]
source flow/lane/setup.tcl
source $::env(VIEWS_HOOKS)
set out $::env(FLOW_OUT)
set views $::env(VIEWS_OUT)
set stage final
if {[info exists ::env(VIEW_STAGE)]} {
  set stage $::env(VIEW_STAGE)
}
file mkdir $views

read_db $out/$stage.odb
source $platform_dir/setRC.tcl
if {$stage eq "final"} {
  extract_for_timing $platform_dir/rcx_patterns.rules
  write_spef $views/${design}_$corner.spef
} else {
  set_wire_rc -clock -layers $clock_rc_layers
  estimate_parasitics -placement
}

# Functional constraints without the boundary driver, which would count in every arc of the model
set ::boundary_driver 0
set ::clock_tree_built 1
read_sdc constraints/${design}_func.sdc
set_propagated_clock [all_clocks]

# The model carries the lane's OCV (the constraints' 5% on cells and wires), so the top times the
# lane's arcs without a derate of its own. The checks of the budgeted inputs are held to the lane's
# own timing.
set budget_inputs [get_ports {in_* rst_n}]
write_block_model $design ${design}_$corner $views/${design}_$corner.lib 1.05 0.95 $budget_inputs

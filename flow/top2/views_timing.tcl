# Timing view of the routed two-lane top at one corner: a Liberty model and the extracted SPEF of the
# top's own wires. Each corner is written in a session of its own, since with several corners loaded
# every model takes the slow corner's clock-to-output. The lanes are timed by their own views at the
# same corner, so the model holds the paths through them as their views give them.
set corner $::env(VIEW_CORNER)
set timing_corners [list $corner]
source flow/top2/setup.tcl
source $::env(VIEWS_HOOKS)
set out $::env(FLOW_OUT)
set views $::env(VIEWS_OUT)
set view $::env(VIEW_NAME)
file mkdir $views

read_db $out/final.odb
source $platform_dir/setRC.tcl
extract_for_timing $platform_dir/rcx_patterns.rules
write_spef $views/${view}_$corner.spef

# Functional constraints without the boundary driver, which would count in every arc of the model
set ::boundary_driver 0
set ::clock_tree_built 1
read_sdc constraints/iowaite_ime_func.sdc
set_propagated_clock [all_clocks]

# The model carries the top's OCV (the constraints' 5% on cells and wires), as the one-level block's
# does, and the checks of the inputs with a port budget are held to the top's own timing.
set budget_inputs [get_ports {fe_* sched_* reg_req reg_write reg_addr* reg_wdata*} -filter "direction == input"]
write_block_model iowaite_ime ${view}_$corner $views/${view}_$corner.lib 1.05 0.95 \
  $budget_inputs

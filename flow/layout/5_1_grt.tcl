# The repair on global routes is timed in the functional mode at SS, as sign-off times that scene;
# the other scenes are repaired on the routed design.
set ::env(LAYOUT_SCENE) SS_func
source [file join [file dirname [info script]] corners.tcl]
read_db $build_dir/4_1_repair.odb
set ::clock_tree_built 1
set wires_before_constraints {estimate_parasitics -placement}
source $layout_dir/constraints.tcl
set_propagated_clock [all_clocks]

source $layout_dir/global_route.tcl
source $layout_dir/checks.tcl
set stage 5_1_grt
source $layout_dir/stage_report.tcl

write_db $build_dir/5_1_grt.odb
write_def $build_dir/5_1_grt.def

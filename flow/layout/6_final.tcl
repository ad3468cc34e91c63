# The final netlist and constraints are written in the functional mode at SS.
set ::env(LAYOUT_SCENE) SS_func
source [file join [file dirname [info script]] corners.tcl]
read_db $build_dir/5_4_limits.odb
set ::clock_tree_built 1
source $layout_dir/constraints.tcl
set_propagated_clock [all_clocks]

source $layout_dir/final.tcl
source $layout_dir/checks.tcl

# VIEWS
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog -remove_cells [concat $filler_masters $tap_master] $build_dir/final.v
write_sdc $build_dir/final.sdc

# AREA
# The timing of each scene is reported from the final parasitics by the flow's timing target,
# since the constraints here were read before any wire was extracted.
set stage 6_final
set stage_timing 0
source $layout_dir/stage_report.tcl

source [file join [file dirname [info script]] corners.tcl]
read_db $build_dir/5_1_grt.odb
set ::clock_tree_built 1
source $layout_dir/constraints.tcl
set_propagated_clock [all_clocks]

source $layout_dir/detailed_route.tcl

write_db $build_dir/5_2_route.odb
write_def $build_dir/5_2_route.def

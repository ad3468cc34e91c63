source [file join [file dirname [info script]] corners.tcl]
read_db $build_dir/5_2_route.odb
set ::clock_tree_built 1
source $layout_dir/constraints.tcl
set_propagated_clock [all_clocks]

source $layout_dir/eco.tcl

write_db $build_dir/5_3_eco.odb
write_def $build_dir/5_3_eco.def

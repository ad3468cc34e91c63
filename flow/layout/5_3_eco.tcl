source [file join [file dirname [info script]] corners.tcl]
read_db $build_dir/$::env(LAYOUT_FROM).odb
set ::clock_tree_built 1
set wires_before_constraints {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $build_dir/$::env(LAYOUT_TO)_start.spef
  read_spef $build_dir/$::env(LAYOUT_TO)_start.spef
}
source $layout_dir/constraints.tcl
set_propagated_clock [all_clocks]

source $layout_dir/eco.tcl
set stage $::env(LAYOUT_TO)
source $layout_dir/stage_report.tcl

write_db $build_dir/$::env(LAYOUT_TO).odb

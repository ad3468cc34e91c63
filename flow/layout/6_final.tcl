source [file join [file dirname [info script]] corners.tcl]
read_db $build_dir/5_3_eco.odb
set ::clock_tree_built 1
source $layout_dir/constraints.tcl
set_propagated_clock [all_clocks]

source $layout_dir/final.tcl
source $layout_dir/checks.tcl

# VIEWS
# The database and the DEF are written before extraction, which drops the router's patches.
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog -remove_cells [concat $filler_masters $tap_master] $build_dir/final.v
write_sdc $build_dir/final.sdc

# PARASITICS
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/final.spef
set stage 6_final
source $layout_dir/stage_report.tcl

# The stage report times the functional mode at SS, as sign-off times that scene. The other
# scenes are reported by the flow's timing target.
set ::env(LAYOUT_SCENE) SS_func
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
# The router's own extraction is kept for the stage report, which shows the timing that its repairs
# saw. The hand-off parasitics come from the extraction that sign-off uses (flow/layout/extract.tcl).
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/final_router.spef
read_spef $build_dir/final_router.spef
set stage 6_final
source $layout_dir/stage_report.tcl

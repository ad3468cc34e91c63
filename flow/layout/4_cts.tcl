source [file join [file dirname [info script]] corners.tcl]
read_db $build_dir/3_place.odb
source $layout_dir/constraints.tcl

source $layout_dir/cts.tcl
source $layout_dir/checks.tcl
set stage 4_cts
source $layout_dir/stage_report.tcl

write_db $build_dir/4_cts.odb
write_def $build_dir/4_cts.def
write_verilog $build_dir/4_cts.v

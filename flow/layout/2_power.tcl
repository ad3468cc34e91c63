source [file join [file dirname [info script]] setup.tcl]
read_db $build_dir/1_floorplan.odb
source $layout_dir/constraints.tcl

source $layout_dir/taps.tcl
source $layout_dir/spares.tcl
source $layout_dir/power.tcl

write_db $build_dir/2_power.odb
write_def $build_dir/2_power.def

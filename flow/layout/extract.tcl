# The router's extraction, with the same rules file, gave the routed design about 9% more
# capacitance than OpenROAD's, which sign-off uses, and 9 ps less setup slack at SS. The hand-off
# parasitics therefore come from OpenROAD's extraction of the final DEF.
source [file join [file dirname [info script]] settings.tcl]

# UNITS
# The platform's RC settings are in the units of its Liberty files.
foreach pattern $slow_lib_patterns {
  foreach lib [lsort [glob -nocomplain -directory $kit_dir $pattern]] {
    read_liberty $lib
  }
}

# PHYSICAL VIEWS
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $build_dir/final.def

# VIA RESISTANCE
# Each cut takes the resistance that the platform's RC settings give it.
source $platform_dir/setRC.tcl
foreach {layer resistance} $supply_layer_resistance {
  set_layer_rc -layer $layer -resistance $resistance -capacitance 0.0
}

# EXTRACTION
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/final.spef

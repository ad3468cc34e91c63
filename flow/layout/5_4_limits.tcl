# The last slew misses at SS are mended on the routed design, in the functional mode at SS, after
# the fast corner's hold repair.
set ::env(LAYOUT_SCENE) SS_func
source [file join [file dirname [info script]] corners.tcl]
read_db $build_dir/5_3_eco.odb
set ::clock_tree_built 1
set wires_before_constraints {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $build_dir/5_4_limits_start.spef
  read_spef $build_dir/5_4_limits_start.spef
}
source $layout_dir/constraints.tcl
set_propagated_clock [all_clocks]

# LIMITS ECO
# The repair aims under the specification's data slew limit, by the difference between the
# router's extraction and the final one.
set_max_transition $limits_repair_max_transition [current_design]
set_routing_layers -signal $signal_layers -clock M6-M7
source $layout_dir/clock_trunk.tcl
repair_limits_on_extracted_wires $platform_dir/rcx_patterns.rules \
  [list -or_seed 1 -bottom_routing_layer M2 -top_routing_layer $top_signal_layer]
global_connect
check_antennas
set stage 5_4_limits
source $layout_dir/stage_report.tcl

write_db $build_dir/5_4_limits.odb

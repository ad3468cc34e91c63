source [file join [file dirname [info script]] corners.tcl]
read_db $build_dir/final.odb
set ::clock_tree_built 1
set wires_before_constraints [list read_spef $build_dir/final.spef]
source $layout_dir/constraints.tcl
set_propagated_clock [all_clocks]

# WORST PATHS OF THE SCENE
set report [open $build_dir/timing_$::env(LAYOUT_SCENE).rpt w]
puts $report [format "scene %s setup %.1f ps hold %.1f ps" $::env(LAYOUT_SCENE) \
  [worst_slack -max] [worst_slack -min]]
with_output_to_variable paths {
  report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout}
  report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout}
}
puts $report $paths
close $report

source [file join [file dirname [info script]] corners.tcl]
read_db $build_dir/final.odb
set ::clock_tree_built 1
set wires_before_constraints [list read_spef $build_dir/final.spef]
source $layout_dir/constraints.tcl
set_propagated_clock [all_clocks]

# WORST PATHS OF THE SCENE
with_output_to_variable limits {
  report_check_types -max_slew -max_capacitance -violators
}
# The speed grade is the constraints' (SPEED_GRADE, the faster grade unless set).
set grade [expr {[info exists ::env(SPEED_GRADE)] ? $::env(SPEED_GRADE) : 1000}]
set report [open $build_dir/timing_${grade}_$::env(LAYOUT_SCENE).rpt w]
puts $report [format "grade %s scene %s setup %.1f ps hold %.1f ps, %d slew or capacitance violations" $grade $::env(LAYOUT_SCENE) \
  [worst_slack -max] [worst_slack -min] [regexp -all {VIOLATED} $limits]]
with_output_to_variable paths {
  report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout}
  report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout}
}
puts $report $paths
puts $report $limits

# WORST PATHS THROUGH THE SRAMS
set sram_cells {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend sram_cells [get_cells [$inst getName]]
  }
}
with_output_to_variable sram_paths {
  puts "SRAM read, worst setup"
  report_checks -path_delay max -from $sram_cells -format full_clock_expanded -fields {slew cap fanout}
  puts "SRAM inputs, worst setup"
  report_checks -path_delay max -to $sram_cells -format full_clock_expanded -fields {slew cap fanout}
  puts "SRAM inputs, worst hold"
  report_checks -path_delay min -to $sram_cells -format full_clock_expanded -fields {slew cap fanout}
}
puts $report $sram_paths
close $report

# TIMING BY CORNER
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set report [open $build_dir/$stage.rpt w]
if {[info exists ::env(LAYOUT_SCENE)]} {
  puts $report "scene $::env(LAYOUT_SCENE)"
}
if {![info exists stage_timing] || $stage_timing} {
  foreach corner $flow_corners {
    puts $report [format "%s setup: worst %.1f ps, total %.1f ps" $corner \
      [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner]]
    puts $report [format "%s hold: worst %.1f ps, total %.1f ps" $corner \
      [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
  }
  set slow_corner [lindex $flow_corners 0]
  set fast_corner [lindex $flow_corners end]
  with_output_to_variable paths {
    report_checks -path_delay max -corner $slow_corner -format full_clock_expanded -fields {slew cap fanout}
    report_checks -path_delay min -corner $fast_corner -format full_clock_expanded -fields {slew cap fanout}
    report_clock_skew
    report_check_types -max_slew -max_capacitance -max_fanout -violators
  }
  puts $report $paths
}

# UTILIZATION OVER THE L
set cell_area 0.0
set macro_area 0.0
set cell_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![$master isFiller]} {
    set cell_area [expr {$cell_area + $area}]
    incr cell_count
  }
}
set core_area [expr {($die_width - 2 * $core_margin) * ($die_height - 2 * $core_margin)
                     - ($die_width - $notch_x) * ($die_height - $notch_y)}]
puts $report [format "%d cells, core area over the L %.1f um2, cells and taps %.1f um2, macros %.1f um2, utilization %.1f %%" \
  $cell_count $core_area $cell_area $macro_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
close $report

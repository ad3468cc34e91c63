# Worst setup and hold through the base cells' pins that the patch reconnects, in one scene, on the
# base (LAYOUT_DIR) or on the change (LAYOUT_DIR set to its folder). The same pins exist in both.
source [file join [file dirname [info script]] .. flow layout corners.tcl]
source [file join [file dirname [info script]] settings.tcl]
read_db $build_dir/final.odb
set ::clock_tree_built 1
set wires_before_constraints [list read_spef $build_dir/final.spef]
source $layout_dir/constraints.tcl
set_propagated_clock [all_clocks]

# PINS AND NETS OF THE PATCH
# The nets that the patch reads gain a load, so their other loads' paths are reported too.
set pins {}
set nets {}
set patch [open $eco_patch]
foreach line [split [read $patch] "\n"] {
  set line [string trim $line]
  if {[lindex $line 0] ne "connect"} {
    continue
  }
  if {![string match spare_* [lindex $line 1]]} {
    lappend pins [get_pins "[lindex $line 1]/[lindex $line 2]"]
  } elseif {![string match eco_* [lindex $line 3]] && [get_nets -quiet [lindex $line 3]] ne {}} {
    lappend nets [lindex $line 3]
  }
}
close $patch
if {$pins eq {}} {
  error "no base pin in $eco_patch"
}

set grade [expr {[info exists ::env(SPEED_GRADE)] ? $::env(SPEED_GRADE) : 1000}]
set setup_path [find_timing_paths -through $pins -path_delay max]
set hold_path [find_timing_paths -through $pins -path_delay min]
set setup [get_property $setup_path slack]
set hold [get_property $hold_path slack]
set report [open $::env(ECO_REPORT) w]
puts $report [format "grade %s scene %s through %d patched pins: setup %.1f ps to %s, hold %.1f ps to %s" \
  $grade $::env(LAYOUT_SCENE) [llength $pins] $setup [get_full_name [get_property $setup_path endpoint]] \
  $hold [get_full_name [get_property $hold_path endpoint]]]
with_output_to_variable paths {
  report_checks -through $pins -path_delay max -format full_clock_expanded -fields {slew cap fanout}
  report_checks -through $pins -path_delay min -format full_clock_expanded -fields {slew cap fanout}
}
puts $report $paths

# Every load of each read net, on the base and on the change alike
foreach net [lsort -unique $nets] {
  set driver [get_pins -of_objects [get_nets $net] -filter "direction == output"]
  set setup_path [find_timing_paths -through $driver -path_delay max]
  set hold_path [find_timing_paths -through $driver -path_delay min]
  puts $report [format "net %s: setup %.1f ps to %s, hold %.1f ps to %s" $net \
    [get_property $setup_path slack] [get_full_name [get_property $setup_path endpoint]] \
    [get_property $hold_path slack] [get_full_name [get_property $hold_path endpoint]]]
}
close $report

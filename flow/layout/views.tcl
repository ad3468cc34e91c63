source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count

# ONE CORNER AND MODE
# Each corner's timing view is written in a session of its own, since with several corners loaded
# the fast view would take the slow clock-to-output delays.
set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
set grade $::env(VIEW_GRADE)
foreach pattern [list lib/asap7sc7p5t_*_${corner}_*.lib* lib/fakeram*.lib] {
  set found [lsort [glob -nocomplain -directory $kit_dir $pattern]]
  if {$found eq {}} {
    error "no Liberty file matches $kit_dir/$pattern"
  }
  foreach lib $found {
    read_liberty $lib
  }
}
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_db $build_dir/final.odb

# CONSTRAINTS AND PARASITICS
set ::clock_tree_built 1
set ::timing_view 1
set ::SIGNOFF_MODE $mode
set ::SIGNOFF_CORNER $corner
set ::SPEED_GRADE $grade
read_spef $build_dir/final.spef
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# VIEWS
# Each speed grade has its own views. The timing views are of the functional mode. Each mode's
# constraints are written at SS, with the port budgets resolved against this layout's clock arrival.
# The abstract is the same for both grades and is written once, with the faster grade's views.
set view_dir $build_dir/views
file mkdir $view_dir
if {$mode eq "func"} {
  write_timing_model -library_name ${design}_${grade}_$corner $view_dir/${design}_${grade}_$corner.lib
}
if {$corner eq "SS"} {
  write_sdc $view_dir/${design}_${grade}_$mode.sdc
}
if {$corner eq "SS" && $mode eq "func" && $grade eq "1000"} {
  write_abstract_lef $view_dir/$design.lef
}

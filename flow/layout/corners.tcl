set layout_dir [file dirname [info script]]
source $layout_dir/settings.tcl
set_thread_count $thread_count

# TOOL HOOKS
# The steps that need the router's own commands come from the file that the make include names.
if {![info exists ::env(LAYOUT_HOOKS)] || ![file exists $::env(LAYOUT_HOOKS)]} {
  error "LAYOUT_HOOKS does not name the layout hooks of the router in use"
}
source $::env(LAYOUT_HOOKS)

# CORNERS
# From the clock tree on, setup is repaired at SS and hold at SS and FF. The SRAMs have one view,
# which serves both corners.
set flow_corners {SS FF}
define_corners {*}$flow_corners
foreach corner $flow_corners {
  foreach pattern [list lib/asap7sc7p5t_*_${corner}_*.lib* lib/fakeram*.lib] {
    set found [lsort [glob -nocomplain -directory $kit_dir $pattern]]
    if {$found eq {}} {
      error "no Liberty file matches $kit_dir/$pattern"
    }
    foreach lib $found {
      read_liberty -corner $corner $lib
    }
  }
}

# PHYSICAL VIEWS
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}

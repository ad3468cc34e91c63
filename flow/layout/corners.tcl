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
# A repair or report session of one scene loads one corner and reads the constraints of one mode,
# as sign-off does. With several corners loaded, the port budgets' reference register is chosen
# for all of them at once, and the fast corner gets the slow corner's derates. Other sessions time
# SS and FF together. The SRAMs have one view, which serves every corner.
if {[info exists ::env(LAYOUT_SCENE)]} {
  lassign [split $::env(LAYOUT_SCENE) _] scene_corner scene_mode
  if {$scene_corner ni {SS TT FF} || $scene_mode ni {func shift}} {
    error "LAYOUT_SCENE $::env(LAYOUT_SCENE) is not CORNER_MODE"
  }
  set flow_corners [list $scene_corner]
  set ::SIGNOFF_MODE $scene_mode
  set ::SIGNOFF_CORNER $scene_corner
} else {
  set flow_corners {SS FF}
}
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

# CELLS THAT THE REPAIRS MAY NOT USE
# The list holds in every session that repairs, as in synthesis, placement and the tree: without it
# the repairs after the tree took the weak xp cells, the hold buffers among them.
set_dont_use $dont_use_cells

# PHYSICAL VIEWS
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}

# REPAIR AFTER THE TREE
# Setup is repaired in the functional mode at SS only, and hold in every scene. The hold margin
# leaves room for the flat timing of a parent, which reads hold a few picoseconds worse than the
# block alone.
estimate_parasitics -placement
source $layout_dir/fast_slew.tcl
if {$scene_corner eq "SS" && $scene_mode eq "func"} {
  weigh_setup_repair
  repair_timing -setup -setup_margin $setup_margin
}
repair_timing -hold -hold_margin $hold_margin {*}$hold_repair_tool_options
detailed_placement
estimate_parasitics -placement
check_placement
global_connect

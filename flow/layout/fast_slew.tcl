# SLEW AT THE FAST CORNER
# A hold repair at FF chose a delay cell for a net of four loads that met the slew limit at FF and
# reached 287 ps at SS. The fast corner's sessions therefore repair to a data slew limit that stays
# under the specification's 150 ps at SS.
if {$scene_corner eq "FF"} {
  set_max_transition $fast_repair_max_transition [current_design]
}

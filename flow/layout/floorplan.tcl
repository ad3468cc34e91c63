# DIE AND CORE
# The die is an L: the northeast corner from 0.6 W and 0.55 H is left to the
# translation-cache block, so no row, strap or pin of ours may lie there.
set m $core_margin
set die_outline [list \
  0 0  $die_width 0  $die_width $notch_y  $notch_x $notch_y  $notch_x $die_height  0 $die_height]
set core_outline [list \
  $m $m \
  [expr {$die_width - $m}] $m \
  [expr {$die_width - $m}] [expr {$notch_y - $m}] \
  [expr {$notch_x - $m}] [expr {$notch_y - $m}] \
  [expr {$notch_x - $m}] [expr {$die_height - $m}] \
  $m [expr {$die_height - $m}]]
initialize_floorplan -die_area $die_outline -core_area $core_outline -site $site

# NOTCH OBSTRUCTIONS
# The polygon die leaves an obstruction over the notch on every layer, which the router takes for
# wide metal. A notch pin ends on the edge, so on the pin layers the obstruction is moved off the
# edge that their wires cross by the spacing to wide metal. No wire of ours can then pass the edge.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set notch_corner [list [expr {round($notch_x * $dbu)}] [expr {round($notch_y * $dbu)}]]
set moved_layers {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  set layer [$box getTechLayer]
  if {[$layer getName] ni [list $pin_layer_horizontal $pin_layer_vertical]
      || [list [$box xMin] [$box yMin]] ne $notch_corner} {
    continue
  }
  set clearance [expr {max([$layer getSpacing],
    [$layer findV55Spacing [expr {min([$box dx], [$box dy])}] [$layer getWidth]])}]
  lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
  if {[$layer getDirection] eq "HORIZONTAL"} {
    incr x0 $clearance
  } else {
    incr y0 $clearance
  }
  odb::dbObstruction_destroy $obstruction
  [odb::dbObstruction_create $block $layer $x0 $y0 $x1 $y1] setIsSystemReserved 1
  lappend moved_layers [$layer getName]
}
if {[llength $moved_layers] != 2} {
  error "notch obstruction found on [llength $moved_layers] of the two pin layers"
}

# TRACKS AND LAYERS
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

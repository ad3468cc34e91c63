# TRUNK PINS CLEAR OF THE M5 STRAPS
# A trunk net leaves each of its pins by a via stack to M6. Under an M5 strap, and beside the strap's
# own stacks down to the M2 rails, no M5 track is free near the pin, so the router jogged on M4 to
# the next free track. Every cell with a pin on a trunk net is moved by whole sites until no such
# pin lies within the reach of a strap, and is then kept where it stands.
set strap_boxes {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M5"} {
        lappend strap_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}
set strap_reach [expr {round($trunk_pin_strap_reach * $dbu)}]

# A pin is clear when a point of one of its M1 shapes lies outside every strap's reach. Rows hold
# cells unmirrored or mirrored about x, so a shape's x is the cell's x plus the shape's own.
proc pin_in_shadow {iterm dx} {
  set inst [$iterm getInst]
  set orient [$inst getOrient]
  if {$orient ni {R0 MX}} {
    error "trunk pins: [$inst getName] stands in orientation $orient"
  }
  lassign [$inst getLocation] inst_x inst_y
  set box [$iterm getBBox]
  set y1 [$box yMin]
  set y2 [$box yMax]
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach shape [$mpin getGeometry] {
      if {[[$shape getTechLayer] getName] ne "M1"} {
        continue
      }
      set x1 [expr {$inst_x + $dx + [$shape xMin]}]
      set x2 [expr {$inst_x + $dx + [$shape xMax]}]
      for {set x $x1} {$x <= $x2} {incr x 9} {
        set free 1
        foreach strap $::strap_boxes {
          lassign $strap sx1 sy1 sx2 sy2
          if {$x > $sx1 - $::strap_reach && $x < $sx2 + $::strap_reach && $y1 < $sy2 && $y2 > $sy1} {
            set free 0
            break
          }
        }
        if {$free} {
          return 0
        }
      }
    }
  }
  return 1
}

set trunk_insts [dict create]
foreach net $trunk_nets {
  foreach iterm [$net getITerms] {
    dict lappend trunk_insts [[$iterm getInst] getName] $iterm
  }
}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

# SHORT TRUNK NETS
# A clock gate and the buffer that it alone drives stood side by side, and the router joined the two
# pins on M2 and M3 without going up to the trunk layers. The driver of such a net moves away from
# its load until the pins are the trunk's minimum span apart.
set min_span [expr {round($trunk_min_span * $dbu)}]
set spread 0
foreach net $trunk_nets {
  set iterms [$net getITerms]
  if {[llength $iterms] != 2 || [llength [$net getBTerms]] != 0} {
    continue
  }
  set driver {}
  set load {}
  foreach iterm $iterms {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } else {
      set load $iterm
    }
  }
  if {$driver eq {} || $load eq {}} {
    continue
  }
  set driver_x [[$driver getBBox] xCenter]
  set load_x [[$load getBBox] xCenter]
  set span [expr {abs($driver_x - $load_x) + abs([[$driver getBBox] yCenter] - [[$load getBBox] yCenter])}]
  if {$span >= $min_span} {
    continue
  }
  set direction [expr {$driver_x < $load_x ? -1 : 1}]
  set shift [expr {(($min_span - $span) / $site_width + 1) * $site_width * $direction}]
  set inst [$driver getInst]
  lassign [$inst getLocation] x y
  $inst setLocation [expr {$x + $shift}] $y
  incr spread
}
detailed_placement

# MOVES CLEAR OF THE STRAPS
set moved 0
dict for {name iterms} $trunk_insts {
  set inst [$block findInst $name]
  set best {}
  foreach step {0 1 -1 2 -2 3 -3 4 -4 5 -5 6 -6 7 -7 8 -8} {
    set dx [expr {$step * $site_width}]
    set clear 1
    foreach iterm $iterms {
      if {[pin_in_shadow $iterm $dx]} {
        set clear 0
        break
      }
    }
    if {$clear} {
      set best $dx
      break
    }
  }
  if {$best eq {}} {
    error "trunk pins: no place within eight sites clears the M5 straps for $name"
  }
  if {$best != 0} {
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + $best}] $y
    incr moved
  }
}
detailed_placement

# CELLS KEPT WHERE THEY STAND
set still 0
dict for {name iterms} $trunk_insts {
  set inst [$block findInst $name]
  foreach iterm $iterms {
    if {[pin_in_shadow $iterm 0]} {
      incr still
      break
    }
  }
  $inst setPlacementStatus FIRM
}
puts "trunk pins: $spread drivers of short trunk nets moved to a span of [format %.1f $trunk_min_span] um"
puts "trunk pins: [dict size $trunk_insts] cells on trunk nets, $moved moved clear of the M5 straps, $still still within [format %.2f $trunk_pin_strap_reach] um of one after legalization"

# SPARE CELL ISLANDS
# An island stands at each point of a square grid over the standard-cell area, in one row, with
# its cells abutted. Points near a macro, which covers its keep-out and the channels between
# macros, and points without a free stretch of row nearby are left out.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]

set island_masters {}
set island_width 0
foreach {role master_name} $spare_island_cells {
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "spare cell master $master_name not loaded"
  }
  lappend island_masters $role $master
  incr island_width [$master getWidth]
}

# MACRO CLEARANCE
set clearance [expr {round($spare_macro_clearance * $dbu)}]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [expr {[$box xMin] - $clearance}] [expr {[$box yMin] - $clearance}] \
      [expr {[$box xMax] + $clearance}] [expr {[$box yMax] + $clearance}]]
  }
}

proc near_macro {x1 y1 x2 y2} {
  foreach box $::macro_boxes {
    lassign $box bx1 by1 bx2 by2
    if {$x1 < $bx2 && $x2 > $bx1 && $y1 < $by2 && $y2 > $by1} {
      return 1
    }
  }
  return 0
}

# FREE STRETCHES OF EACH ROW
# Taps are the only cells placed by now.
set taken_by_row {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  dict lappend taken_by_row [$box yMin] [list [$box xMin] [$box xMax]]
}

set rows_by_y {}
foreach row [$block getRows] {
  dict lappend rows_by_y [[$row getBBox] yMin] $row
}
set first_row [lindex [$block getRows] 0]
set row_height [[$first_row getBBox] dy]
set row_base [[$first_row getBBox] yMin]

proc row_at {y} {
  set row_y [expr {$::row_base + (($y - $::row_base) / $::row_height) * $::row_height}]
  return [expr {[dict exists $::rows_by_y $row_y] ? [dict get $::rows_by_y $row_y] : {}}]
}

# The island's left edge on the row's sites nearest to the wanted one, or {} if none is free
# within the search reach.
proc free_start {row wanted width} {
  set box [$row getBBox]
  set site [[$row getSite] getWidth]
  set taken [expr {[dict exists $::taken_by_row [$box yMin]] ? [dict get $::taken_by_row [$box yMin]] : {}}]
  set reach [expr {round($::spare_search_reach * $::dbu / $site)}]
  set base [expr {[$box xMin] + (($wanted - [$box xMin]) / $site) * $site}]
  for {set step 0} {$step <= $reach} {incr step} {
    foreach sign {1 -1} {
      set start [expr {$base + $sign * $step * $site}]
      set end [expr {$start + $width}]
      if {$start < [$box xMin] || $end > [$box xMax]} {
        continue
      }
      set clear 1
      foreach span $taken {
        lassign $span x1 x2
        if {$start < $x2 && $end > $x1} {
          set clear 0
          break
        }
      }
      if {$clear} {
        return $start
      }
    }
  }
  return {}
}

# ISLANDS
set core [$block getCoreArea]
set pitch [expr {round($spare_pitch * $dbu)}]
set clock_net [[$block findBTerm $clock_port] getNet]
set enable_net [[$block findBTerm $scan_enable_port] getNet]
set islands 0
set cells 0
set skipped 0

# A point too near a macro or without a free stretch moves by up to half a pitch, nearest first.
set step [expr {round($spare_shift_step * $dbu)}]
set shifts {}
for {set dx [expr {-$pitch / 2}]} {$dx <= $pitch / 2} {incr dx $step} {
  for {set dy [expr {-$pitch / 2}]} {$dy <= $pitch / 2} {incr dy $step} {
    lappend shifts [list [expr {abs($dx) + abs($dy)}] $dx $dy]
  }
}
set shifts [lsort -integer -index 0 $shifts]

proc island_start {x y} {
  foreach row [row_at $y] {
    set start [free_start $row [expr {$x - $::island_width / 2}] $::island_width]
    if {$start eq {}} {
      continue
    }
    set box [$row getBBox]
    if {![near_macro $start [$box yMin] [expr {$start + $::island_width}] [$box yMax]]} {
      return [list $row $start]
    }
  }
  return {}
}

for {set y [expr {[$core yMin] + $pitch / 2}]} {$y < [$core yMax]} {incr y $pitch} {
  for {set x [expr {[$core xMin] + $pitch / 2}]} {$x < [$core xMax]} {incr x $pitch} {
    set found {}
    foreach shift $shifts {
      lassign $shift distance dx dy
      set found [island_start [expr {$x + $dx}] [expr {$y + $dy}]]
      if {$found ne {}} {
        break
      }
    }
    if {$found eq {}} {
      incr skipped
      continue
    }
    lassign $found row start
    set row_box [$row getBBox]

    # CELLS OF ONE ISLAND
    set column [expr {($x - [$core xMin]) / $pitch}]
    set line [expr {($y - [$core yMin]) / $pitch}]
    set prefix [format "spare_%d_%d" $line $column]
    set low_net [odb::dbNet_create $block ${prefix}_low]
    set place_x $start
    foreach {role master} $island_masters {
      set inst [odb::dbInst_create $block $master ${prefix}_$role]
      $inst setOrient [$row getOrient]
      $inst setLocation $place_x [$row_box yMin]
      $inst setPlacementStatus FIRM
      incr place_x [$master getWidth]
      incr cells
      set master_name [$master getName]
      if {[string match TIELO* $master_name]} {
        [$inst findITerm L] connect $low_net
        $inst setDoNotTouch 1
        continue
      }
      if {[string match SDF* $master_name]} {
        # Data input tied low, scan enable on the port's net, clock on the root net so that the
        # tree gives it an ungated leaf. The scan input is left to the stitch.
        [$inst findITerm D] connect $low_net
        [$inst findITerm SE] connect $enable_net
        [$inst findITerm CLK] connect $clock_net
        continue
      }
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $low_net
        }
      }
      $inst setDoNotTouch 1
    }
    $low_net setDoNotTouch 1
    dict lappend taken_by_row [$row_box yMin] [list $start $place_x]
    incr islands
  }
}
if {$islands == 0} {
  error "no spare island found room"
}
puts "spare cells: $islands islands of [expr {[llength $island_masters] / 2}] cells, $cells cells, $skipped grid points left out"

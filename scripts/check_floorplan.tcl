set passed 0
set failed 0

proc result {ok item message} {
  global passed failed
  if {$ok} {
    incr passed
    puts "PASS $item: $message"
  } else {
    incr failed
    puts "FAIL $item: $message"
  }
}

proc give_up {message} {
  puts "FAIL input: $message"
  puts "check: 0 passed, 1 failed"
  exit 2
}

# INPUTS
foreach variable {CHECK_DEF CHECK_CHAINS} {
  if {![info exists ::env($variable)] || ![file readable $::env($variable)]} {
    give_up "$variable does not name a readable file"
  }
}
set settings [file join [file dirname [info script]] .. flow layout settings.tcl]
if {[catch {source $settings} message]} {
  give_up "settings $settings: $message"
}
if {[catch {
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
  read_def $::env(CHECK_DEF)
} message]} {
  give_up "cannot read $::env(CHECK_DEF): $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  give_up "no design in $::env(CHECK_DEF)"
}
set tech [[ord::get_db] getTech]
set dbu [$block getDefUnits]
proc um {value} {
  return [format %.3f [expr {$value / double($::dbu)}]]
}

# OUTLINE
# The die must be the L: a 1.6:1 box less its northeast corner, 0.4 W by 0.45 H. The notch corner
# may be rounded to the nearest site and row, half a site (27 nm) and half a row (135 nm) at most.
set def_file [open $::env(CHECK_DEF)]
set def_text [read $def_file]
close $def_file
if {![regexp {\nDIEAREA ([^;]*);} $def_text -> die_text]} {
  give_up "no DIEAREA in $::env(CHECK_DEF)"
}
set points [regexp -all -inline {\(\s*-?[0-9]+\s+-?[0-9]+\s*\)} $die_text]
set points [lmap point $points {string trim $point "() "}]
set points [lmap point $points {regexp -all -inline {\S+} $point}]
set die [$block getDieArea]
set width [$die dx]
set height [$die dy]
set notch_left [expr {[$die xMin] + round(0.6 * $width)}]
set notch_bottom [expr {[$die yMin] + round(0.55 * $height)}]
foreach point $points {
  if {abs([lindex $point 0] - $notch_left) <= 27 && abs([lindex $point 1] - $notch_bottom) <= 135} {
    lassign $point notch_left notch_bottom
  }
}
set expected [list [list [$die xMin] [$die yMin]] [list [$die xMax] [$die yMin]] \
  [list [$die xMax] $notch_bottom] [list $notch_left $notch_bottom] \
  [list $notch_left [$die yMax]] [list [$die xMin] [$die yMax]]]
set outline_ok [expr {abs($width / double($height) - 1.6) < 0.01 && [llength $points] == 6}]
foreach corner $expected {
  set near 0
  foreach point $points {
    if {[lindex $point 0] == [lindex $corner 0] && [lindex $point 1] == [lindex $corner 1]} {
      set near 1
    }
  }
  set outline_ok [expr {$outline_ok && $near}]
}
result $outline_ok outline "die [um $width] x [um $height] um, vertices [llength $points], notch from ([um $notch_left], [um $notch_bottom])"

proc in_notch {box} {
  expr {[$box xMax] > $::notch_left && [$box yMax] > $::notch_bottom}
}

# NOTHING IN THE NOTCH
set intruders {}
foreach inst [$block getInsts] {
  if {[in_notch [$inst getBBox]]} {
    lappend intruders "instance [$inst getName]"
  }
}
foreach row [$block getRows] {
  if {[in_notch [$row getBBox]]} {
    lappend intruders "row [$row getName]"
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[in_notch $box]} {
        lappend intruders "pin [$bterm getName]"
      }
    }
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[in_notch $box]} {
        lappend intruders "supply wire of [$net getName]"
      }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set wire_box [$wire getBBox]
    if {$wire_box ne "NULL" && [in_notch $wire_box]} {
      lappend intruders "wire of [$net getName]"
    }
  }
}
result [expr {$intruders eq {}}] notch "[llength $intruders] objects in the notch[expr {$intruders eq {} ? {} : ", first [lindex $intruders 0]"}]"

# UTILIZATION OVER THE L
set margin [expr {round($core_margin * $dbu)}]
set core_area [expr {double($width - 2 * $margin) * ($height - 2 * $margin)
                     - double([$die xMax] - $notch_left) * ([$die yMax] - $notch_bottom)}]
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isFiller]} {
    set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
  }
}
set utilization [expr {100.0 * $used / $core_area}]
lassign $utilization_band low high
result [expr {$utilization >= $low && $utilization <= $high}] utilization \
  [format "%.1f %% of the L's core (%.0f um2), band %s to %s %%" $utilization [expr {$core_area / $dbu / $dbu}] $low $high]

# MACROS
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set m4 [$tech findLayer $pin_layer_horizontal]
set m4_tracks [lsort -integer -unique [[$block findTrackGrid $m4] getGridY]]
set halo [expr {round($macro_halo * $dbu)}]
set grid [expr {max(1, round([$tech getManufacturingGrid]))}]
set bad_orientation {}
set off_grid {}
set no_keepout {}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getOrient] ni {R0 MY}} {
    lappend bad_orientation "$name [$inst getOrient]"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid || ![$inst isFixed]} {
    lappend off_grid $name
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    set pin_box [$iterm getBBox]
    set centre [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    if {[lsearch -sorted -integer -exact $m4_tracks $centre] < 0 && $name ni $off_grid} {
      lappend off_grid "$name pin [[$iterm getMTerm] getName] off the $pin_layer_horizontal tracks"
    }
  }
  set inst_halo [$inst getHalo]
  if {$inst_halo eq "NULL" || [$inst_halo xMin] < $halo || [$inst_halo yMin] < $halo
      || [$inst_halo xMax] < $halo || [$inst_halo yMax] < $halo} {
    lappend no_keepout "$name has no halo of [um $halo] um"
  }
  set x0 [expr {[$box xMin] - $halo}]
  set y0 [expr {[$box yMin] - $halo}]
  set x1 [expr {[$box xMax] + $halo}]
  set y1 [expr {[$box yMax] + $halo}]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMax] > $x0 && [$row_box xMin] < $x1 && [$row_box yMax] > $y0 && [$row_box yMin] < $y1} {
      lappend no_keepout "$name has row [$row getName] in its keep-out"
      break
    }
  }
}
result [expr {[llength $macros] == 20}] macro_count "[llength $macros] macros"
result [expr {$bad_orientation eq {}}] macro_orientation \
  "[llength $bad_orientation] macros not R0 or MY[expr {$bad_orientation eq {} ? {} : ", first [lindex $bad_orientation 0]"}]"
result [expr {$off_grid eq {}}] macro_grid \
  "[llength $off_grid] macros or macro pins off the grid or tracks[expr {$off_grid eq {} ? {} : ", first [lindex $off_grid 0]"}]"
result [expr {$no_keepout eq {}}] keepout \
  "[llength $no_keepout] macros without their keep-out[expr {$no_keepout eq {} ? {} : ", first [lindex $no_keepout 0]"}]"

# PIN SIDES
# Sides follow the specification's pin placement, not the flow's settings.
set side_rules {
  {^(h2d|d2h)_} west
  {^(dc|dma|scan)_} south
  {^(clk|rst_n)$} south
  {^ats_} notch
  {^(apb_|pclk$|presetn$)} north
}
set misplaced {}
set layer_faults {}
set pin_count 0
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] isSpecial]} {
    continue
  }
  set name [$bterm getName]
  set side ""
  foreach {pattern rule_side} $side_rules {
    if {[regexp $pattern $name]} {
      set side $rule_side
      break
    }
  }
  set boxes {}
  foreach bpin [$bterm getBPins] {
    lappend boxes {*}[$bpin getBoxes]
  }
  if {$side eq "" || $boxes eq {}} {
    lappend misplaced "$name has no side or no pin"
    continue
  }
  incr pin_count
  foreach box $boxes {
    set layer [$box getTechLayer]
    set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
    switch $side {
      west {
        set ok [expr {[$box xMin] == [$die xMin]}]
        set wants_horizontal 1
      }
      south {
        set ok [expr {[$box yMin] == [$die yMin]}]
        set wants_horizontal 0
      }
      north {
        set ok [expr {[$box yMax] == [$die yMax] && [$box xMax] <= $notch_left}]
        set wants_horizontal 0
      }
      notch {
        set on_west [expr {[$box xMax] == $notch_left && [$box yMin] >= $notch_bottom}]
        set on_south [expr {[$box yMax] == $notch_bottom && [$box xMin] >= $notch_left}]
        set ok [expr {$on_west || $on_south}]
        set wants_horizontal $on_west
      }
    }
    if {!$ok} {
      lappend misplaced "$name at ([um [$box xMin]], [um [$box yMin]]) is off the $side edge"
    }
    if {$horizontal != $wants_horizontal || [$layer getRoutingLevel] > 7} {
      lappend layer_faults "$name on [$layer getName]"
    }
  }
}
result [expr {$misplaced eq {}}] pin_sides \
  "$pin_count pins, [llength $misplaced] off their side[expr {$misplaced eq {} ? {} : ", first [lindex $misplaced 0]"}]"
result [expr {$layer_faults eq {}}] pin_layers \
  "[llength $layer_faults] pins on a layer across their edge or above M7[expr {$layer_faults eq {} ? {} : ", first [lindex $layer_faults 0]"}]"
set clock_bterm [$block findBTerm clk]
set clock_box [lindex [[lindex [$clock_bterm getBPins] 0] getBoxes] 0]
set clock_x [expr {([$clock_box xMin] + [$clock_box xMax]) / 2}]
result [expr {abs($clock_x - ([$die xMin] + $width / 2)) <= $width / 20}] clock_pin \
  "clk at x = [um $clock_x] um, middle of the south edge at [um [expr {$width / 2}]] um"

# ROUTING LAYERS
regexp {^M([0-9]+)-M([0-9]+)$} $signal_layers -> lowest highest
set layers_ok [expr {[info exists highest] && $lowest >= 1 && $highest == 7 && $top_signal_layer eq "M7"}]
# Signal wires in the DEF, if any, stay on M7 and below
set nets_start [string first "\nNETS " $def_text]
set nets_end [string first "\nEND NETS" $def_text]
if {$nets_start < 0 || $nets_end < $nets_start} {
  give_up "no NETS section in $::env(CHECK_DEF)"
}
if {[regexp {(ROUTED|NEW) (M8|M9|Pad) } [string range $def_text $nets_start $nets_end]]} {
  set layers_ok 0
}
result $layers_ok routing_layers "signal layers $signal_layers, top signal layer $top_signal_layer"

# SCAN CHAINS
set chains {}
set chain_file [open $::env(CHECK_CHAINS)]
set line_number 0
set chain_fault ""
while {[gets $chain_file line] >= 0} {
  incr line_number
  if {[regexp {^chain ([0-9]+) (\S+) (\S+) ([0-9]+)$} $line -> index in_port out_port length]} {
    dict set chains $index [dict create in $in_port out $out_port length $length flops {}]
  } elseif {[info exists index] && [string trim $line] ne ""} {
    dict with chains $index {
      lappend flops [string trim $line]
    }
  } else {
    set chain_fault "line $line_number of $::env(CHECK_CHAINS) cannot be read"
    break
  }
}
close $chain_file

# The source of a net, through the buffers and inverter pairs that repair
# adds: {port NAME} or {INSTANCE PIN}, with the count of inversions.
proc source_of {net} {
  set inversions 0
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      return [list none {} $inversions]
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName] $inversions]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return [list none {} $inversions]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[regexp {^(INV|CKINV)} $master]} {
      incr inversions
      set net [[$inst findITerm A] getNet]
    } else {
      return [list [$inst getName] [[$driver getMTerm] getName] $inversions]
    }
  }
  return [list none {} $inversions]
}

set all_flops {}
set unswapped {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDF* $master]} {
    dict set all_flops [$inst getName] 0
  } elseif {[string match DFF* $master]} {
    lappend unswapped [$inst getName]
  }
}

set lengths {}
set links_broken {}
if {$chain_fault eq "" && [dict size $chains] != $scan_chain_count} {
  set chain_fault "[dict size $chains] chains, not $scan_chain_count"
}
if {$chain_fault eq ""} {
  dict for {index chain} $chains {
    set flops [dict get $chain flops]
    lappend lengths [llength $flops]
    if {[llength $flops] != [dict get $chain length]} {
      lappend links_broken "chain $index lists [llength $flops] flops, not [dict get $chain length]"
      continue
    }
    set in_bterm [$block findBTerm [dict get $chain in]]
    set out_bterm [$block findBTerm [dict get $chain out]]
    if {$in_bterm eq "NULL" || $out_bterm eq "NULL"} {
      lappend links_broken "chain $index: no port [dict get $chain in] or [dict get $chain out]"
      continue
    }
    set expected [list port [dict get $chain in]]
    foreach name $flops {
      set inst [$block findInst $name]
      if {$inst eq "NULL" || ![dict exists $all_flops $name]} {
        lappend links_broken "chain $index: $name is no scan flop of the design"
        set expected {}
        continue
      }
      dict incr all_flops $name
      set source [source_of [[$inst findITerm SI] getNet]]
      if {[lrange $source 0 1] ne $expected || [lindex $source 2] % 2} {
        lappend links_broken "chain $index: $name SI is fed by $source, not by $expected"
      }
      set expected [list $name QN]
    }
    set source [source_of [$out_bterm getNet]]
    if {[lrange $source 0 1] ne $expected || [lindex $source 2] % 2} {
      lappend links_broken "chain $index: [dict get $chain out] is not fed by [lrange $expected 0 1]"
    }
  }
}
set missing {}
set repeated {}
dict for {name count} $all_flops {
  if {$count == 0} {
    lappend missing $name
  } elseif {$count > 1} {
    lappend repeated $name
  }
}
if {$chain_fault ne ""} {
  result 0 scan_chains $chain_fault
} else {
  set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
  result [expr {$spread <= 1}] scan_balance "$scan_chain_count chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops"
  result [expr {$missing eq {} && $repeated eq {} && $unswapped eq {}}] scan_coverage \
    "[dict size $all_flops] scan flops, [llength $missing] on no chain, [llength $repeated] on two, [llength $unswapped] flops without scan"
  result [expr {$links_broken eq {}}] scan_links \
    "[llength $links_broken] broken links[expr {$links_broken eq {} ? {} : ", first [lindex $links_broken 0]"}]"
}

# SCAN ENABLE
# Every SE pin must hang on the scan_en port, through buffers or an even
# number of inverters, and no net of its tree may carry more than 64 pins.
set enable_faults {}
foreach name [dict keys $all_flops] {
  set source [source_of [[[$block findInst $name] findITerm SE] getNet]]
  if {[lrange $source 0 1] ne [list port $scan_enable_port] || [lindex $source 2] % 2} {
    lappend enable_faults "$name SE fed by $source"
  }
}
set largest_fanout 0
foreach net [$block getNets] {
  if {[lindex [source_of $net] 1] eq $scan_enable_port} {
    set largest_fanout [expr {max($largest_fanout, [llength [$net getITerms]])}]
  }
}
result [expr {$enable_faults eq {} && $largest_fanout <= 64}] scan_enable \
  "[llength $enable_faults] scan flops off the scan_en tree, largest fanout in it $largest_fanout[expr {$enable_faults eq {} ? {} : ", first [lindex $enable_faults 0]"}]"

# SYNCHRONIZERS AT CHAIN ENDS
# A first stage is the flop of a synchronizer whose output reaches the data
# input of another flop of the same synchronizer within three cells.
proc group_of {name} {
  return [string range $name 0 [string last . $name]]
}

proc first_stage {inst} {
  set group [group_of [$inst getName]]
  set nets [list [[$inst findITerm QN] getNet]]
  for {set depth 0} {$depth < 4} {incr depth} {
    set next {}
    foreach net $nets {
      if {$net eq "NULL"} {
        continue
      }
      foreach iterm [$net getITerms] {
        set load [$iterm getInst]
        if {![$iterm isInputSignal] || $load eq $inst} {
          continue
        }
        if {[string match SDF* [[$load getMaster] getName]]} {
          if {[[$iterm getMTerm] getName] eq "D" && [group_of [$load getName]] eq $group} {
            return 1
          }
          continue
        }
        foreach output [$load getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
    set nets $next
  }
  return 0
}

set synchronizers 0
foreach name [dict keys $all_flops] {
  if {[string match -nocase $sync_pattern $name] && [first_stage [$block findInst $name]]} {
    incr synchronizers
  }
}
set synchronizer_ends {}
if {$chain_fault eq ""} {
  dict for {index chain} $chains {
    set last [lindex [dict get $chain flops] end]
    set inst [$block findInst $last]
    if {$inst ne "NULL" && [string match -nocase $sync_pattern $last] && [first_stage $inst]} {
      lappend synchronizer_ends "chain $index ends on $last"
    }
  }
}
result [expr {$chain_fault eq "" && $synchronizers > 0 && $synchronizer_ends eq {}}] scan_ends \
  "$synchronizers synchronizer first stages, [llength $synchronizer_ends] chains end on one"

puts "check: $passed passed, $failed failed"
exit [expr {$failed > 0 ? 1 : 0}]

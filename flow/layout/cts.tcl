# CLOCK CELLS IN LVT
# The tree is built of LVT cells, so the clock gates and the test clock mux that stand in it are
# moved to their LVT twins first.
set block [ord::get_db_block]
set db [ord::get_db]
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^(ICGx\d+|AO22x2|INVx1)_ASAP7_75t_(R|SL)$} $master_name -> function]} {
    continue
  }
  if {$function ne "ICGx1" && ![string match *u_clock_mux* [$inst getName]]} {
    continue
  }
  $inst swapMaster [$db findMaster ${function}_ASAP7_75t_L]
  # Timing repair would give the mux another threshold again, as placement did.
  if {$function eq "AO22x2"} {
    $inst setDoNotTouch 1
  }
}

source $layout_dir/clock_gates.tcl

# SRAM CLOCK PINS
# The tree builder would give the SRAMs a tree of their own, clocked well before the registers. They
# leave the clock net now and join the register tree once it is built.
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm clk]
    lappend sram_clock_pins $pin
    $pin disconnect
  }
}

# TREE
source $kit_dir/clock_trunk_rule.tcl
set_routing_layers -signal $signal_layers
set_wire_rc -clock -layer M5
set_dont_use $dont_use_cells
clock_tree_synthesis \
  -root_buf BUFx24_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L} \
  -sink_clustering_size 24 \
  -sink_clustering_max_diameter 40 \
  -apply_ndr none \
  {*}$clock_tree_tool_options

# SRAMS ON THE REGISTER TREE
# Each SRAM gets a clock buffer of its own, fed from the same net as a last-level cell of the free
# tree: a leaf buffer that drives registers, or a clock gate. The feed is chosen by the distance
# from its net's driver, not from the cell, since a clock gate can sit at the far end of a long
# net of an upper level. Chosen by the cell, four SRAM buffers of bank 0 joined such a net 50 um
# from its driver, and the clock slew at its far end reached 66 ps at SS. The registers beside the
# SRAMs are mostly gated, and the nearest free leaf buffer can lie 50 um away or more. A lightly
# loaded buffer is faster than a leaf buffer or gate with its registers, so the SRAMs come a little
# before the registers, which eases the SRAMs' hold and speeds the read into the tag compare.
proc last_level_cells {port_name} {
  set block [ord::get_db_block]
  set cells {}
  set pending [list [[$block findBTerm $port_name] getNet]]
  while {$pending ne {}} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      if {[string match ICG* $master_name] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend cells [list $inst CLK]
        continue
      }
      if {![string match BUF* $master_name]} {
        continue
      }
      set output_net [[$inst findITerm Y] getNet]
      set reaches_register 0
      foreach load [$output_net getITerms] {
        if {[$load isInputSignal] && [regexp {^SDFH|^DFF} [[[$load getInst] getMaster] getName]]} {
          set reaches_register 1
        }
      }
      if {$reaches_register} {
        lappend cells [list $inst A]
      } else {
        lappend pending $output_net
      }
    }
  }
  return $cells
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "clock net [$net getName] has no driving cell"
}

set last_cells [last_level_cells $clock_port]
if {$last_cells eq {}} {
  error "no leaf buffer or clock gate found on the $clock_port tree"
}
# A feed net takes at most three SRAM buffers. Nine joined one leaf net that lay nearest to the
# SRAMs of banks 0 and 1, and the clock slew on it passed 60 ps at SS.
set sram_buffer_master [$db findMaster BUFx8_ASAP7_75t_L]
set sram_buffers_per_feed 3
array set feed_buffers {}
foreach pin $sram_clock_pins {
  set box [$pin getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best_cell {}
  set best_distance {}
  foreach cell $last_cells {
    set cell_net [[[lindex $cell 0] findITerm [lindex $cell 1]] getNet]
    if {[info exists feed_buffers([$cell_net getName])] && $feed_buffers([$cell_net getName]) >= $sram_buffers_per_feed} {
      continue
    }
    lassign [[net_driver [[[lindex $cell 0] findITerm [lindex $cell 1]] getNet]] getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best_distance eq {} || $distance < $best_distance} {
      set best_distance $distance
      set best_cell $cell
    }
  }
  lassign $best_cell nearest input
  set feed_net [[$nearest findITerm $input] getNet]
  incr feed_buffers([$feed_net getName])
  set name [[$pin getInst] getName]
  set buffer [odb::dbInst_create $block $sram_buffer_master clkbuf_sram_[string map {. _} $name]]
  set net [odb::dbNet_create $block clknet_sram_[string map {. _} $name]]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed_net
  [$buffer findITerm Y] connect $net
  $pin connect $net
  # The buffer stands halfway between the feed net's driver and the SRAM's clock pin, so that
  # neither its input wire nor its output wire is long. Beside the pin, its input wire reached 60 to
  # 75 um from the nearest feed, and the clock slew at its input passed the 60 ps limit at SS.
  lassign [[net_driver $feed_net] getLocation] feed_x feed_y
  $buffer setLocation [expr {($pin_x + $feed_x) / 2}] [expr {($pin_y + $feed_y) / 2}]
  $buffer setPlacementStatus PLACED
  puts "clock tree: $name/clk fed from [$feed_net getName], beside [$nearest getName], [format %.1f [expr {$best_distance / 1000.0}]] um away"
}
detailed_placement

# SRAM CLOCK ARRIVALS
# Fed by distance alone, bank 0's SRAMs came 45 ps after the registers at SS, the tree's latest
# sinks, and their data pins had the least hold at FF. Bank 3's came 12 ps before the earliest
# register, so the skew rose from 53 to 70 ps. Each SRAM buffer therefore moves to the free-tree
# net whose predicted arrival at the SRAM lies nearest the registers' mean less a small lead. A
# net is joined at one of its loads (a buffer or a clock gate), and the prediction is the arrival
# at that load plus a buffer delay and a delay per micron from the load to the SRAM, both fitted to
# the SRAMs as first fed.
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc pin_arrival {pin_name} {
  return [get_property [get_pins $pin_name] arrival_max_rise]
}

proc pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Every load of the free tree: {net pin_name x y}
proc free_tree_loads {port_name} {
  set block [ord::get_db_block]
  set loads {}
  set pending [list [[$block findBTerm $port_name] getNet]]
  while {$pending ne {}} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      if {![$iterm isInputSignal] || ![regexp {^(BUF|ICG)} $master_name]} {
        continue
      }
      if {[string match ICG* $master_name] && [[$iterm getMTerm] getName] ne "CLK"} {
        continue
      }
      lappend loads [list $net "[$inst getName]/[[$iterm getMTerm] getName]" {*}[pin_centre $iterm]]
      if {[string match BUF* $master_name] && ![string match clkbuf_sram_* [$inst getName]]} {
        set output_net [[$inst findITerm Y] getNet]
        if {$output_net ne "NULL"} {
          lappend pending $output_net
        }
      }
    }
  }
  return $loads
}

proc sram_arrivals {pins} {
  set result {}
  foreach pin $pins {
    lappend result [pin_arrival "[[$pin getInst] getName]/clk"]
  }
  return $result
}

set register_arrivals {}
foreach inst [$block getInsts] {
  if {[regexp {^SDFH|^DFF} [[$inst getMaster] getName]]} {
    lappend register_arrivals [pin_arrival "[$inst getName]/CLK"]
  }
}
set register_mean [expr {[tcl::mathop::+ {*}$register_arrivals] / [llength $register_arrivals]}]
set sram_target [expr {$register_mean - $sram_clock_lead}]
set first_arrivals [sram_arrivals $sram_clock_pins]
set loads [free_tree_loads $clock_port]
set dbu [$block getDefUnits]

# Least-squares fit of SRAM arrival less the arrival at the feed's nearest load, against distance
set samples {}
foreach pin $sram_clock_pins arrival $first_arrivals {
  set buffer [$block findInst clkbuf_sram_[string map {. _} [[$pin getInst] getName]]]
  set feed_net [[$buffer findITerm A] getNet]
  lassign [pin_centre $pin] pin_x pin_y
  set nearest {}
  foreach load $loads {
    lassign $load net load_pin x y
    if {$net ne $feed_net} {
      continue
    }
    set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
    if {$nearest eq {} || $distance < [lindex $nearest 0]} {
      set nearest [list $distance $load_pin]
    }
  }
  if {$nearest eq {}} {
    error "SRAM buffer [$buffer getName] feeds from a net without a tree load"
  }
  lassign $nearest distance load_pin
  lappend samples [list $distance [expr {$arrival - [pin_arrival $load_pin]}]]
}
set count [llength $samples]
set sum_d 0.0
set sum_t 0.0
set sum_dd 0.0
set sum_dt 0.0
foreach sample $samples {
  lassign $sample d t
  set sum_d [expr {$sum_d + $d}]
  set sum_t [expr {$sum_t + $t}]
  set sum_dd [expr {$sum_dd + $d * $d}]
  set sum_dt [expr {$sum_dt + $d * $t}]
}
set per_um [expr {($count * $sum_dt - $sum_d * $sum_t) / ($count * $sum_dd - $sum_d * $sum_d)}]
set buffer_delay [expr {($sum_t - $per_um * $sum_d) / $count}]
puts [format "clock tree: registers' mean arrival %.1f ps, SRAM target %.1f ps, fitted feed delay %.1f ps + %.2f ps/um" \
  $register_mean $sram_target $buffer_delay $per_um]

set candidates {}
foreach load $loads {
  lassign $load net load_pin x y
  lappend candidates [list $net [pin_arrival $load_pin] $x $y $load_pin]
}
array unset feed_buffers
array set feed_buffers {}
foreach pin $sram_clock_pins {
  set name [[$pin getInst] getName]
  set buffer [$block findInst clkbuf_sram_[string map {. _} $name]]
  lassign [pin_centre $pin] pin_x pin_y
  set best {}
  set best_cost {}
  foreach candidate $candidates {
    lassign $candidate net arrival x y load_pin
    if {[info exists feed_buffers([$net getName])] && $feed_buffers([$net getName]) >= $sram_feed_buffers} {
      continue
    }
    set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
    if {$distance > $sram_feed_reach} {
      continue
    }
    set predicted [expr {$arrival + $buffer_delay + $per_um * $distance}]
    set cost [expr {abs($predicted - $sram_target) + $sram_feed_distance_weight * $distance}]
    if {$best_cost eq {} || $cost < $best_cost} {
      set best_cost $cost
      set best [list $net $x $y $predicted $distance $load_pin]
    }
  }
  if {$best eq {}} {
    error "no free-tree load within $sram_feed_reach um of $name/clk"
  }
  lassign $best feed_net feed_x feed_y predicted distance load_pin
  incr feed_buffers([$feed_net getName])
  set input [$buffer findITerm A]
  $input disconnect
  $input connect $feed_net
  $buffer setLocation [expr {round($feed_x + $sram_buffer_share * ($pin_x - $feed_x))}] \
    [expr {round($feed_y + $sram_buffer_share * ($pin_y - $feed_y))}]
  $buffer setPlacementStatus PLACED
  puts [format "clock tree: %s/clk fed from %s beside %s, %.1f um away, predicted %.1f ps" \
    $name [$feed_net getName] $load_pin $distance $predicted]
}
detailed_placement
estimate_parasitics -placement
foreach pin $sram_clock_pins before $first_arrivals after [sram_arrivals $sram_clock_pins] {
  puts [format "clock tree: %s/clk at %.1f ps, %.1f ps when fed by distance" [[$pin getInst] getName] $after $before]
}

source $layout_dir/clock_trunk.tcl
source $layout_dir/trunk_pins.tcl

# SPARE FLOPS
# The spare flops join the tree as free sinks, so they are kept from the repairs only now.
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && [string match SDF* [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 1
  }
}

# SCAN ENABLE
# Every copy of a clock gate added a load to the scan enable's buffer tree, which placement built
# for the gates before the split. Its slew is repaired here, in the one session whose constraints
# leave scan_en free: each scene holds it constant, and a constant net shows no slew to repair.
# The repair keeps 20% of the limit in hand for the routed wires. The tree is then left alone by
# the scenes' timing repairs, one of which merged two of its nets into one of 31 loads.
estimate_parasitics -placement
repair_design -slew_margin 20
detailed_placement

set scan_enable_nets {}
set pending [list [[$block findBTerm scan_en] getNet]]
while {$pending ne {}} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  lappend scan_enable_nets $net
  $net setDoNotTouch 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
      continue
    }
    $inst setDoNotTouch 1
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend pending [$output getNet]
      }
    }
  }
}
puts "scan enable: [llength $scan_enable_nets] nets of its buffer tree kept as repaired"

# TIMING AFTER THE TREE
# The port budgets count from the mean arrival at the registers, which the constraints find once
# the tree is built. The repairs follow in one session for each scene.
set ::clock_tree_built 1
estimate_parasitics -placement
read_sdc $sdc_file
set_propagated_clock [all_clocks]
check_placement
global_connect

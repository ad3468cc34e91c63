# LAYERS
# Signals route on M2 to M7 and the trunk nets on M6 and M7 alone. The trunk rule came into the
# database with the tree.
set_routing_layers -signal $signal_layers -clock M6-M7
source $layout_dir/clock_trunk.tcl

# GLOBAL ROUTE
global_route -congestion_iterations 100 -congestion_report_file $build_dir/congestion.rpt

# REPAIR ON GLOBAL ROUTES
estimate_parasitics -global_routing
global_route -start_incremental

# CLOCK NET DRIVERS
# The tree builder sizes its cells on estimated wires. On the trunks' global routes an upper net of
# the tree, 148 um to 13 loads behind a BUFx12f, read 63 ps at SS at its farthest load, over the
# 60 ps clock limit, and the repairs below leave clock nets alone. The driver of each buffered clock
# net whose slowest load reads over the aim at SS takes the next larger buffer of the tree, until
# no net does or no buffer is larger.
set clock_buffer_sizes {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L \
  BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set resized_clock_drivers 0
for {set round 0} {$round < 3} {incr round} {
  set changed 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver {}
    set worst 0.0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[$iterm isInputSignal]} {
        set slew [get_property [sta::db_to_sta_pin $iterm] slew_max]
        set worst [expr {max($worst, $slew)}]
      }
    }
    if {$driver eq {} || $worst <= $clock_slew_aim} {
      continue
    }
    set size [lsearch $clock_buffer_sizes [[$driver getMaster] getName]]
    if {$size < 0 || $size == [llength $clock_buffer_sizes] - 1} {
      puts [format "clock net drivers: %s reads %.1f ps and its driver %s has no larger size" \
        [$net getName] $worst [[$driver getMaster] getName]]
      continue
    }
    $driver setPlacementStatus PLACED
    replace_cell [sta::db_inst_to_sta $driver] [get_lib_cells */[lindex $clock_buffer_sizes [expr {$size + 1}]]]
    incr changed
  }
  if {$changed == 0} {
    break
  }
  incr resized_clock_drivers $changed
  estimate_parasitics -global_routing
}
puts "clock net drivers: $resized_clock_drivers resized for $clock_slew_aim ps at SS"

repair_design
weigh_setup_repair
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin {*}$hold_repair_tool_options
detailed_placement
global_route -end_incremental
check_placement
global_connect

# ANTENNAS
repair_antennas
check_antennas
estimate_parasitics -global_routing

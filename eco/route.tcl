# The base's final database is read from LAYOUT_DIR, and the change is written to ECO_DIR.
set ::env(LAYOUT_SCENE) SS_func
source [file join [file dirname [info script]] .. flow layout corners.tcl]
source [file join [file dirname [info script]] settings.tcl]
if {![info exists ::env(ECO_DIR)]} {
  error "ECO_DIR does not name the change's output folder"
}
set eco_dir $::env(ECO_DIR)
file mkdir $eco_dir

read_db $build_dir/final.odb
set ::clock_tree_built 1
source $layout_dir/constraints.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# ROUTING LAYERS
set_routing_layers -signal $signal_layers -clock M6-M7
source $layout_dir/clock_trunk.tcl
global_route -start_incremental

# PATCH
# Each line connects one pin to a net. The pin leaves its net first, and a net that does not exist
# is made. Nothing is placed, moved, sized or removed.
set touched {}
set lines 0
set patch [open $eco_patch]
foreach line [split [read $patch] "\n"] {
  set line [string trim $line]
  if {$line eq "" || [string match "#*" $line]} {
    continue
  }
  if {[llength $line] != 4 || [lindex $line 0] ne "connect"} {
    error "patch line not understood: $line"
  }
  lassign $line - inst_name pin_name net_name
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "patch: no instance $inst_name"
  }
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
    error "patch: $inst_name has no signal pin $pin_name"
  }
  # A spare cell and its island's tie net are released from dont-touch once the patch takes them.
  if {[string match spare_* $inst_name]} {
    $inst setDoNotTouch 0
  }
  set old_net [$iterm getNet]
  if {$old_net ne "NULL" && [string match spare_*_low [$old_net getName]]} {
    $old_net setDoNotTouch 0
  }
  if {$old_net ne "NULL"} {
    lappend touched $old_net
    $iterm disconnect
  }
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $net_name]
  }
  $iterm connect $net
  lappend touched $net
  incr lines
}
close $patch
set touched [lsort -unique $touched]

# The islands' tie nets stay dont-touch, the taken island's too, since it still ties the other spares.
foreach net [$block getNets] {
  if {[string match spare_*_low [$net getName]]} {
    $net setDoNotTouch 1
  }
}

# Each touched net is left with one driver, and each new net drives something.
foreach net $touched {
  set drivers 0
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr drivers
    } elseif {[$iterm isInputSignal]} {
      incr loads
    }
  }
  incr drivers [llength [$net getBTerms]]
  if {$drivers > 1 || ($loads > 0 && $drivers == 0)} {
    error "patch: net [$net getName] has $drivers drivers and $loads loads"
  }
  puts "eco: net [$net getName], $drivers driver, $loads loads"
}
puts "eco: $lines connections, [llength $touched] nets touched"

# ROUTES OF THE TOUCHED NETS
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
detailed_route \
  -output_drc $eco_dir/route_drc.rpt \
  -bottom_routing_layer $eco_bottom_layer \
  -top_routing_layer $eco_top_layer \
  -or_seed 1 \
  -verbose 1
check_antennas

# VIEWS
set filler_masters {}
foreach flavor {R L SL} {
  lappend filler_masters FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor
}
write_db $eco_dir/final.odb
write_def $eco_dir/final.def
write_verilog -remove_cells [concat $filler_masters $tap_master] $eco_dir/final.v
write_sdc $eco_dir/final.sdc
set fp [open $eco_dir/touched_nets.txt w]
foreach net $touched {
  puts $fp [$net getName]
}
close $fp

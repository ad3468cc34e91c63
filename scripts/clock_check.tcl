source [file join [file dirname [info script]] .. flow layout settings.tcl]
set_thread_count $thread_count

# INPUTS
# With a parasitics file the netlist is timed, else the DEF on parasitics estimated from placement.
foreach name {CHECK_CORNER CHECK_REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
}
set corner $::env(CHECK_CORNER)
if {$corner ni {SS TT FF}} {
  error "unknown corner $corner"
}
set report_file $::env(CHECK_REPORT)
set check_name [file rootname [file tail $report_file]]
set spef_file [expr {[info exists ::env(CHECK_SPEF)] ? [string map [list {{corner}} $corner] $::env(CHECK_SPEF)] : ""}]

proc input_file {name} {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    error "$name does not name a readable file"
  }
  return $::env($name)
}

if {$spef_file ne ""} {
  set netlist_file [input_file CHECK_NETLIST]
  if {![file readable $spef_file]} {
    error "no readable parasitics file $spef_file"
  }
} else {
  set def_file [input_file CHECK_DEF]
}

# LIBRARIES
foreach pattern [list lib/asap7sc7p5t_*_${corner}_*.lib* lib/fakeram*.lib] {
  set found [lsort [glob -nocomplain -directory $kit_dir $pattern]]
  if {$found eq {}} {
    error "no Liberty file matches $kit_dir/$pattern"
  }
  foreach lib $found {
    read_liberty $lib
  }
}

# DESIGN
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
if {$spef_file ne ""} {
  read_verilog $netlist_file
  link_design $design
  set design_inputs "netlist $netlist_file, parasitics $spef_file"
} else {
  read_def $def_file
  set design_inputs "$def_file, parasitics estimated from placement"
}

# FUNCTIONAL MODE
create_clock -name clk -period 1176 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_case_analysis 0 [get_ports {scan_mode scan_en}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk pclk}]
set_propagated_clock [all_clocks]

# The timer lets clk through the test clock mux although the held select shuts that leg, so the
# leg that carries clk is cut, else clk would also reach every APB register.
set mux [get_cells -hierarchical *u_clock_mux.u_select]
if {[llength $mux] != 1} {
  error "expected one test clock mux u_clock_mux.u_select, found [llength $mux]"
}
set clk_legs {}
foreach pin [get_pins -of_objects $mux -filter "direction == input"] {
  if {"clk" in [lmap clock [get_property $pin clocks] {get_name $clock}]} {
    lappend clk_legs [get_property $pin lib_pin_name]
  }
}
if {[llength $clk_legs] != 1} {
  error "expected clk on one input of the test clock mux, found it on [llength $clk_legs]"
}
set_disable_timing -from [lindex $clk_legs 0] -to Y $mux

# At SS the nominal delays carry the aging of the grade on cells, early and late alike
set derate [expr {$corner eq "SS" ? 1.06 : 1.0}]
if {$derate != 1.0} {
  set_timing_derate -early -cell_delay $derate
  set_timing_derate -late -cell_delay $derate
}

# PARASITICS
# A clock net that the parasitics file leaves out would be timed without its wire.
if {$spef_file ne ""} {
  read_spef $spef_file
  with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
    error "no parasitic annotation report"
  }
  foreach line [split $annotation \n] {
    if {![regexp {^\s+(\S+)$} $line -> name]} {
      continue
    }
    # An input port that drives nothing, such as an unread APB address bit, has no wire to annotate.
    set port [get_ports -quiet $name]
    if {[llength $port] == 1} {
      if {$name in {clk pclk}} {
        error "the clock net driven by $name has no parasitics in $spef_file"
      }
      continue
    }
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} {
      error "cannot find the unannotated driver $name"
    }
    if {[get_property $pin clocks] ne {}} {
      error "the clock net driven by $name has no parasitics in $spef_file"
    }
  }
  set design_inputs "$design_inputs, $unannotated unannotated drivers off the clock network"
} else {
  source $platform_dir/setRC.tcl
  foreach {layer resistance} $supply_layer_resistance {
    set_layer_rc -layer $layer -resistance $resistance -capacitance 0.0
  }
  estimate_parasitics -placement
}

# SINKS
# Register and SRAM clock pins. Clock gates are tree cells, not sinks.
proc sink_pins {pins} {
  lmap pin $pins {
    if {[string match ICG* [get_property [$pin instance] ref_name]]} {
      continue
    }
    set pin
  }
}

set sinks [dict create]
set owner [dict create]
foreach clock {clk pclk} {
  set pins [sink_pins [all_registers -clock $clock -clock_pins]]
  if {[llength $pins] == 0} {
    error "no register or SRAM clock pin is clocked by $clock"
  }
  dict set sinks $clock $pins
  foreach pin $pins {
    dict lappend owner [get_full_name $pin] $clock
  }
}
foreach pin [sink_pins [all_registers -clock_pins]] {
  set name [get_full_name $pin]
  if {![dict exists $owner $name]} {
    error "$name has no clock"
  }
  if {[llength [dict get $owner $name]] != 1} {
    error "$name is clocked by [join [dict get $owner $name] { and }]"
  }
}
set srams [get_cells -hierarchical -filter "ref_name =~ fakeram*" *]
if {[llength $srams] == 0} {
  error "no SRAM in the design"
}
foreach sram $srams {
  set pin_name [get_full_name $sram]/clk
  if {![dict exists $owner $pin_name] || [dict get $owner $pin_name] ne "clk"} {
    error "SRAM [get_full_name $sram] is not on clk"
  }
}

# ARRIVALS
# Pin arrivals are read after a full timing update, because reading them earlier crashed the timer.
report_worst_slack -max > /dev/null
proc arrival {pin} {
  set value [get_property $pin arrival_max_rise]
  if {![string is double -strict $value]} {
    error "no rising clock arrival at [get_full_name $pin]: '$value'"
  }
  return $value
}

set insertion_limit 350.0
set skew_limit 80.0
set lines {}
set pin_lines {}
set verdict PASS
foreach clock {clk pclk} {
  set latencies {}
  set sram_count 0
  foreach pin [dict get $sinks $clock] {
    lappend latencies [list [get_full_name $pin] [arrival $pin]]
    if {[string match fakeram* [get_property [$pin instance] ref_name]]} {
      incr sram_count
    }
  }
  set latencies [lsort -real -index 1 $latencies]
  set earliest [lindex $latencies 0 1]
  set latest [lindex $latencies end 1]
  set mean [expr {[tcl::mathop::+ {*}[lmap item $latencies {lindex $item 1}]] / [llength $latencies]}]
  set skew [expr {$latest - $earliest}]
  set result [expr {$latest <= $insertion_limit && $skew <= $skew_limit ? "PASS" : "FAIL"}]
  if {$result eq "FAIL"} {
    set verdict FAIL
  }
  lappend lines [format "%-5s %7d %6d %9.1f %9.1f %9.1f %9.1f   %s" $clock [llength $latencies] $sram_count \
    $earliest $latest $mean $skew $result]
  lappend pin_lines "$clock earliest:"
  foreach item [lrange $latencies 0 4] {
    lappend pin_lines [format "  %9.1f  %s" [lindex $item 1] [lindex $item 0]]
  }
  lappend pin_lines "$clock latest:"
  foreach item [lreverse [lrange $latencies end-4 end]] {
    lappend pin_lines [format "  %9.1f  %s" [lindex $item 1] [lindex $item 0]]
  }
}

# REPORT
set report [open $report_file w]
puts $report "$check_name: $verdict"
puts $report "corner $corner, cell derate $derate, no OCV, from $design_inputs"
puts $report "limits: insertion delay $insertion_limit ps, skew $skew_limit ps, from the clock port to every register and SRAM clock pin"
puts $report [format "%-5s %7s %6s %9s %9s %9s %9s   %s" clock sinks SRAMs "min ps" "max ps" "mean ps" "skew ps" verdict]
puts $report [join $lines \n]
puts $report [join $pin_lines \n]
close $report
puts "$check_name: $verdict"
if {$verdict ne "PASS"} {
  exit 1
}

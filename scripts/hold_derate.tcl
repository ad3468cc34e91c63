source [file join [file dirname [info script]] .. flow layout settings.tcl]
set_thread_count $thread_count

# INPUTS
# With a parasitics file the netlist is timed, else the DEF on parasitics estimated from placement.
foreach name {CHECK_REPORT SIGNOFF_MODE SIGNOFF_CORNER} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
}
if {$::env(SIGNOFF_MODE) ne "func" || $::env(SIGNOFF_CORNER) ne "SS"} {
  error "the check runs in mode func at SS, not $::env(SIGNOFF_MODE) at $::env(SIGNOFF_CORNER)"
}
set report_file $::env(CHECK_REPORT)
set check_name [file rootname [file tail $report_file]]
set spef_file [expr {[info exists ::env(CHECK_SPEF)] ? [string map {{{corner}} SS} $::env(CHECK_SPEF)] : ""}]

proc input_file {name} {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    error "$name does not name a readable file"
  }
  return $::env($name)
}

set constraints [input_file CHECK_SDC]
if {$spef_file ne ""} {
  set netlist_file [input_file CHECK_NETLIST]
  if {![file readable $spef_file]} {
    error "no readable parasitics file $spef_file"
  }
} else {
  set def_file [input_file CHECK_DEF]
}

# LIBRARIES
foreach pattern {lib/asap7sc7p5t_*_SS_*.lib* lib/fakeram*.lib} {
  set found [lsort [glob -nocomplain -directory $kit_dir $pattern]]
  if {$found eq {}} {
    error "no Liberty file matches $kit_dir/$pattern"
  }
  foreach lib $found {
    read_liberty $lib
  }
}

# DESIGN AND CONSTRAINTS
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
if {$spef_file ne ""} {
  read_verilog $netlist_file
  link_design $design
  read_spef $spef_file
  set design_inputs "netlist $netlist_file, parasitics $spef_file"
} else {
  read_def $def_file
  source $platform_dir/setRC.tcl
  foreach {layer resistance} $supply_layer_resistance {
    set_layer_rc -layer $layer -resistance $resistance -capacitance 0.0
  }
  set design_inputs "$def_file, parasitics estimated from placement"
}
set ::clock_tree_built 1
read_sdc $constraints
set_propagated_clock [all_clocks]
if {$spef_file eq ""} {
  estimate_parasitics -placement
}

# PATHS
# Each path is reported with the constraints' derates and again without them, between the same
# start and end, and every cell arc's delay is compared.
proc worst_path {args} {
  set ends [find_timing_paths {*}$args -group_path_count 1 -sort_by_slack]
  if {$ends eq {}} {
    error "no path for $args"
  }
  set worst [lindex $ends 0]
  return [list [get_property $worst startpoint] [get_property $worst endpoint] [get_property $worst slack]]
}

proc path_text {path_delay start end} {
  with_output_to_variable text [list report_checks -path_delay $path_delay -from $start -to $end \
    -format full_clock_expanded -fields {input_pin} -digits 4]
  return $text
}

set srams [get_cells -hierarchical -filter "ref_name =~ fakeram*" *]
if {[llength $srams] == 0} {
  error "no SRAM in the design"
}
set paths [list \
  "worst hold" min [worst_path -path_delay min] \
  "SRAM hold" min [worst_path -path_delay min -from $srams] \
  "SRAM setup" max [worst_path -path_delay max -from $srams]]
set derated {}
foreach {title path_delay ends} $paths {
  lappend derated [path_text $path_delay [lindex $ends 0] [lindex $ends 1]]
}
unset_timing_derate
set nominal {}
foreach {title path_delay ends} $paths {
  lappend nominal [path_text $path_delay [lindex $ends 0] [lindex $ends 1]]
}

# CELL ARCS
# A cell arc is a pin line that follows a pin of the same instance. The launch clock ends at the
# startpoint's clock pin, or at the input delay of a port.
proc cell_arcs {text} {
  if {![regexp {Startpoint: (\S+)\s+\(([^)]*)\)} $text -> start start_kind]} {
    error "no startpoint in the path report"
  }
  set from_port [string match "input port*" $start_kind]
  set part "launch clock"
  set previous_instance ""
  set arcs {}
  set found_arrival 0
  set found_required 0
  foreach line [split $text \n] {
    if {[string match "*data arrival time*" $line]} {
      set part "capture clock"
      set previous_instance ""
      set found_arrival 1
      continue
    }
    if {[string match "*data required time*" $line]} {
      set found_required 1
      break
    }
    if {[string match "*input external delay*" $line]} {
      set part data
      continue
    }
    if {![regexp {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+([\^v])\s+(\S+)\s+\((\S+)\)\s*$} $line -> delay edge pin cell]} {
      continue
    }
    set slash [string last / $pin]
    set instance [expr {$slash > 0 ? [string range $pin 0 [expr {$slash - 1}]] : ""}]
    if {$instance ne "" && $instance eq $previous_instance} {
      set kind [expr {[string match fakeram* $cell] ? "SRAM" : $part}]
      lappend arcs [list $kind "$pin $edge" $cell $delay]
    }
    set previous_instance $instance
    if {!$from_port && $part eq "launch clock" && $instance eq $start} {
      set part data
    }
  }
  if {!$found_arrival || !$found_required} {
    error "the path report has no arrival or no required time"
  }
  return $arcs
}

set expected {
  min {{launch clock} 0.95 data 0.95 SRAM 0.90 {capture clock} 1.113}
  max {{launch clock} 1.113 data 1.113 SRAM 1.166 {capture clock} 0.95}
}
set verdict PASS
set table {}
set details {}
foreach {title path_delay ends} $paths derated_text $derated nominal_text $nominal {
  set nominal_delays {}
  foreach arc [cell_arcs $nominal_text] {
    dict set nominal_delays [lindex $arc 0],[lindex $arc 1] [lindex $arc 3]
  }
  set ratios {}
  foreach arc [cell_arcs $derated_text] {
    lassign $arc kind pin cell value
    if {![dict exists $nominal_delays $kind,$pin]} {
      error "$title: $pin is not on the path without derates"
    }
    set base [dict get $nominal_delays $kind,$pin]
    set factor [dict get $expected $path_delay $kind]
    set ratio [expr {$base > 0 ? $value / $base : 0.0}]
    set ok [expr {abs($value - $factor * $base) <= 0.0005 + 0.0005 * $base}]
    dict lappend ratios $kind [list $ratio $ok]
    if {$title eq "worst hold" && $kind ne "data" || $kind eq "SRAM"} {
      lappend details [format "  %-12s %-14s %9.4f %9.4f %7.4f  %s  %s (%s)" $title $kind $base $value $ratio \
        [expr {$ok ? "ok" : "WRONG"}] $pin $cell]
    }
  }

  # Each path must show the parts that the check is about
  set required_parts [expr {$title eq "worst hold" ? {{launch clock} {capture clock}} : {SRAM}}]
  foreach kind $required_parts {
    if {![dict exists $ratios $kind]} {
      set verdict FAIL
      lappend table [format "%-12s %-14s %5d %9s %9s %9s   FAIL (no cell arc)" $title $kind 0 - - -]
    }
  }
  dict for {kind items} $ratios {
    set values [lmap item $items {lindex $item 0}]
    set all_ok [expr {0 ni [lmap item $items {lindex $item 1}]}]
    if {!$all_ok} {
      set verdict FAIL
    }
    lappend table [format "%-12s %-14s %5d %9.3f %9.4f %9.4f   %s" $title $kind [llength $items] \
      [dict get $expected $path_delay $kind] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
      [expr {$all_ok ? "PASS" : "FAIL"}]]
  }
}

# REPORT
set report [open $report_file w]
puts $report "$check_name: $verdict"
puts $report "corner SS, mode func, constraints $constraints, from $design_inputs"
foreach {title path_delay ends} $paths text $derated {
  puts $report [format "%s path (%s): %s to %s, slack %.1f ps" $title $path_delay \
    [get_full_name [lindex $ends 0]] [get_full_name [lindex $ends 1]] [lindex $ends 2]]
  if {[string match "*(input port*" $text]} {
    puts $report "  launched at a port: its launch clock is the clock path to the port budget's reference pin"
  }
}
puts $report "each cell arc's delay with the constraints' derates over its delay without them"
puts $report [format "%-12s %-14s %5s %9s %9s %9s   %s" path part arcs expected least most verdict]
puts $report [join $table \n]
puts $report "clock and SRAM arcs, nominal and derated delay in ps:"
puts $report [join $details \n]
close $report
puts "$check_name: $verdict"
if {$verdict ne "PASS"} {
  exit 1
}

# UNCONSTRAINED ENDPOINTS
# The setup check also lists endpoints that only a set_max_delay bounds, such
# as the reset synchronizers' first stages, so each one is timed before it
# counts as unconstrained.
set block [ord::get_db_block]
with_output_to_variable unconstrained {
  check_setup -verbose -unconstrained_endpoints
}
set open_endpoints {}
foreach line [split $unconstrained "\n"] {
  if {![regexp {^\s+(\S+)$} $line -> pin]} {
    continue
  }
  # An input port that drives nothing, such as an APB address or write-data bit that no register
  # decodes, is listed once port budgets refer to the tree, but it ends no path.
  set port [$block findBTerm $pin]
  if {$port ne "NULL" && [$port getIoType] eq "INPUT" && [[$port getNet] getITermCount] == 0} {
    continue
  }
  set pins [get_pins -quiet [string map {[ \\[ ] \\]} $pin]]
  if {$pins eq {}} {
    lappend open_endpoints $pin
    continue
  }
  with_output_to_variable timed {
    report_checks -to $pins -path_delay max -format end
  }
  if {![regexp {\((MET|VIOLATED)\)} $timed]} {
    lappend open_endpoints $pin
  }
}
if {$open_endpoints ne {} || ([regexp -nocase {unconstrained} $unconstrained] && ![regexp {\n\s+\S+} $unconstrained])} {
  puts $unconstrained
  error "unconstrained endpoints: [join [lrange $open_endpoints 0 9] {, }]"
}

# SUPPLIES
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      error "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
    }
  }
}
foreach net [list $power_net $ground_net] {
  check_power_grid -net $net
}

# MACROS
set dbu [$block getDefUnits]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$inst getOrient] ni {R0 MY} || [$box yMin] % round($macro_y_grid * $dbu) != 0
      || ![$inst isFixed]} {
    error "macro [$inst getName] at [$box xMin] [$box yMin] [$inst getOrient] is not legal"
  }
}

# CLOCK TRUNK
# A trunk net is a clock net that reaches no register or SRAM, only tree cells: buffers, inverters,
# clock gates and the test clock mux. Each gets the trunk rule and the trunk layers, so the router
# keeps it on M6 and M7 at double width and spacing, except for the via stacks at its pins.
set tree_cell_pattern {^(BUF|INV|CKINV|ICG|AO22)}
set trunk_nets {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set reaches_sink 0
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    incr loads
    if {![regexp $tree_cell_pattern [[[$iterm getInst] getMaster] getName]]} {
      set reaches_sink 1
    }
  }
  if {$loads > 0 && !$reaches_sink} {
    lappend trunk_nets $net
  }
}
if {$trunk_nets eq {}} {
  error "clock trunk: no trunk net found"
}
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}
route_nets_on_layers [lmap net $trunk_nets {get_nets [$net getName]}] M6-M7
puts "clock trunk: [llength $trunk_nets] nets on M6-M7 with the trunk rule"

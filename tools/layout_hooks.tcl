# LAYOUT HOOKS
# The steps of flow/layout that use laypnr's own commands or options. tools/layout.mk names this
# file in LAYOUT_HOOKS, and flow/layout/corners.tcl sources it from the clock tree on.

# Extra options of the tree builder: the skew aim of the tree, in ps.
set clock_tree_tool_options {-max_skew 40}

# Extra options of every hold repair: only the ends that miss the hold aim are mended, and ends
# that meet it get no further padding. With padding, the routed design's repair at FF put 1,451
# buffers on 108 ends that lay between 11 and 15 ps, and the host link's inputs lost 29 ps of setup
# at SS, which that session does not load.
set hold_repair_tool_options {-hold_missed_only}

# A layer range for each net, which the global and detailed routers and the repairs keep to.
proc route_nets_on_layers {nets layers} {
  set_net_routing -layers $layers $nets
}

# Repair on extracted wires: each round resizes or adds cells, routes the touched nets again with
# the given detailed-route options and extracts once more, and a round that makes timing worse is
# taken back.
proc repair_on_extracted_wires {rules setup_margin hold_margin route_options} {
  weigh_setup_repair
  repair_routed_timing \
    -extract_args [list -ext_model_file $rules -exact] \
    -setup_margin $setup_margin \
    -hold_margin $hold_margin \
    -hold_args $::hold_repair_tool_options \
    -route_args $route_options
}

# Repair of the slew and capacitance limits alone on extracted wires, with the same rounds of
# routing and extraction; setup and hold are left as they are.
proc repair_limits_on_extracted_wires {rules route_options} {
  repair_routed_timing \
    -extract_args [list -ext_model_file $rules -exact] \
    -skip_hold \
    -setup_margin 0 \
    -route_args $route_options
}

# Setup repair weighs each step's gain against the area it adds. At the stock weight the repairs
# stopped 20 ps short of the setup aim on a handful of host-link input paths, with room to spare
# (about 165% of the cell area free in the core), because one percent of the period was valued at
# under three percent of area. A weight of 20 lets them go on where area counts for little. The
# setting needs the design loaded, so each repair session calls this first.
proc weigh_setup_repair {} {
  set_opt_config -area_per_period 20
}

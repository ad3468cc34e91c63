# LAYOUT HOOKS
# The steps of flow/layout that use laypnr's own commands or options. tools/layout.mk names this
# file in LAYOUT_HOOKS, and flow/layout/corners.tcl sources it from the clock tree on.

# Extra options of the tree builder: the skew aim of the tree, in ps.
set clock_tree_tool_options {-max_skew 40}

# A layer range for each net, which the global and detailed routers and the repairs keep to.
proc route_nets_on_layers {nets layers} {
  set_net_routing -layers $layers $nets
}

# Repair on extracted wires: each round resizes or adds cells, routes the touched nets again with
# the given detailed-route options and extracts once more, and a round that makes timing worse is
# taken back.
proc repair_on_extracted_wires {rules setup_margin hold_margin route_options} {
  repair_routed_timing \
    -extract_args [list -ext_model_file $rules -exact] \
    -setup_margin $setup_margin \
    -hold_margin $hold_margin \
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

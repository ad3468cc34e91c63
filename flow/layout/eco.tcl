# ROUTED REPAIR
# The last hold and setup misses are mended on extracted wires: each round resizes or adds cells,
# routes the touched nets again and extracts once more, and a round that makes timing worse is
# taken back.
set_routing_layers -signal $signal_layers -clock M6-M7
source $layout_dir/clock_trunk.tcl
repair_routed_timing \
  -extract_args [list -ext_model_file $platform_dir/rcx_patterns.rules -exact] \
  -setup_margin 5 \
  -hold_margin 3 \
  -route_args [list -or_seed 1 -bottom_routing_layer M2 -top_routing_layer $top_signal_layer]
global_connect
check_antennas

# ROUTED REPAIR
# The last hold and setup misses of the scene are mended on extracted wires, by the hook of the
# router in use.
set_routing_layers -signal $signal_layers -clock M6-M7
source $layout_dir/clock_trunk.tcl
source $layout_dir/fast_slew.tcl
repair_on_extracted_wires $platform_dir/rcx_patterns.rules $setup_margin $hold_margin \
  [list -or_seed 1 -bottom_routing_layer M2 -top_routing_layer $top_signal_layer]
global_connect
check_antennas

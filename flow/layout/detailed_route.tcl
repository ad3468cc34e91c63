# GUIDES
# The global route is run again from the saved placement to give the detailed router its guides.
set_routing_layers -signal $signal_layers -clock M6-M7
source $layout_dir/clock_trunk.tcl
global_route -congestion_iterations 100

# DETAILED ROUTE
detailed_route \
  -output_drc $build_dir/5_2_route_drc.rpt \
  -bottom_routing_layer M2 \
  -top_routing_layer $top_signal_layer \
  -or_seed 1 \
  -verbose 1
check_antennas

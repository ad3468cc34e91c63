# LAYERS
# Signals route on M2 to M7 and the trunk nets on M6 and M7 alone. The trunk rule came into the
# database with the tree.
set_routing_layers -signal $signal_layers -clock M6-M7
source $layout_dir/clock_trunk.tcl

# GLOBAL ROUTE
global_route -congestion_iterations 100 -congestion_report_file $build_dir/congestion.rpt

# REPAIR ON GLOBAL ROUTES
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
weigh_setup_repair
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin {*}$hold_repair_tool_options
detailed_placement
global_route -end_incremental
check_placement
global_connect

# ANTENNAS
repair_antennas
check_antennas
estimate_parasitics -global_routing

# PARASITICS
source $platform_dir/setRC.tcl
foreach {layer resistance} $supply_layer_resistance {
  set_layer_rc -layer $layer -resistance $resistance -capacitance 0.0
}

# The port budgets' reference register and its arrival are timed when the constraints are read,
# and stay as read. A stage that times the built tree therefore loads its wires first, or the port
# paths are timed against an arrival some picoseconds off.
if {[info exists wires_before_constraints]} {
  eval $wires_before_constraints
}

# CONSTRAINTS
if {![file exists $sdc_file]} {
  error "constraints $sdc_file not found"
}
read_sdc $sdc_file

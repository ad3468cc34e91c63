# GLOBAL PLACEMENT
set_dont_use $dont_use_cells
global_placement -timing_driven -density $place_density

# SCAN CHAINS
source $layout_dir/scan_stitch.tcl

# The constraints bound the scan links between the two clock domains only once the chains exist,
# so they are read again before the placement is timed.
read_sdc $sdc_file

# PLACEMENT OF THE CHAINS
# The scan nets are new, so the cells settle again from where they stand.
global_placement -incremental -timing_driven -density $place_density

# PORT BUFFERS
# Every port gets a buffer of its own beside its pin, so that the parent's wire loads no logic.
buffer_ports

# The reset inputs reach only their synchronizers and are timed by a bound alone, so the repairs
# after the tree took presetn's buffer out. Their buffers stay as placed.
foreach port {rst_n presetn} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  foreach iterm [$net getITerms] {
    [$iterm getInst] setDoNotTouch 1
  }
}

# DESIGN RULES AND LEGAL PLACES
# Design repair also builds the buffer tree of the scan enable.
estimate_parasitics -placement
repair_design
detailed_placement
check_placement

# FILLERS
# Every row gap gets a filler cell of the threshold voltage beside it. Decap cells are left out, because once the wires are in place
# they can break spacing to them.
set filler_masters {}
foreach flavor {R L SL} {
  lappend filler_masters FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor
}
filler_placement $filler_masters
global_connect
check_placement

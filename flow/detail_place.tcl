# Legal placement of the repaired netlist

source flow/setup.tcl
source flow/checks.tcl
load_stage $build/3_resized.odb

detailed_placement
optimize_mirroring
global_connect
check_placement -verbose

check_macros place
check_supplies place
check_grid place
check_constraints place
estimate_parasitics -placement
report_electrical place
report_stage place
write_stage 3_place

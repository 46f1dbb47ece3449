# Electrical repair and legal placement

source flow/setup.tcl
source flow/checks.tcl
load_stage $build/3_global_place.odb
estimate_parasitics -placement

repair_design
global_connect
detailed_placement
optimize_mirroring
check_placement -verbose

check_macros place
check_supplies place
check_grid place
check_constraints place
estimate_parasitics -placement
report_stage place
write_stage 3_place

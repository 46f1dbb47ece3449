# The ECO's nets routed again, then extraction and timing at both corners

source flow/setup.tcl
source flow/checks.tcl
load_stage $build/5_eco_placed.odb
set ::clock_tree_built 1
read_constraints
source flow/eco_common.tcl
set reports $build/reports

route_changed eco 5_eco

set markers [drt::detailed_route_num_drvs]
check_antennas -report_file $reports/eco.antenna.txt
puts "eco: $markers router markers, [ant::antenna_violation_count] antenna violations"

write_stage 5_eco

# Extraction drops the router's patches, so it comes after the database
define_process_corner -ext_model_index 0 rules
read_extraction 5_eco
report_corners eco_after

# Hold repair on the built trees, then legal placement

source flow/setup.tcl
source flow/checks.tcl
load_stage $build/4_2_cts_setup.odb
set_wire_rc -clock -layer M5
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

if {$::env(HOLD_REPAIR)} {
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -verbose
}
global_connect
detailed_placement
check_placement -verbose

check_supplies cts
check_constraints cts
estimate_parasitics -placement
report_clock_skew -digits 1 > $build/reports/cts.skew.txt
report_electrical cts
report_stage cts
report_checks -path_delay min -group_path_count 5 -digits 1 -corner fast > $build/reports/cts.hold.txt
puts "cts: worst hold slack [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps"
write_stage 4_cts

# Global routing, with the reserved M7 bands blocked since the floorplan

source flow/setup.tcl
source flow/checks.tcl
load_stage $build/4_cts.odb
set ::clock_tree_built 1
read_constraints

# Routing resources held back per layer for the detailed router. Run 015
# used a quarter on every layer, and the global router filled M2 to M4 to 35
# to 40% while M5 to M7 stayed at 5 to 19%. Its unfinished detailed route had
# most of its faults as end-of-line spacing on M2 and M3, so more is held back
# on the low layers and the long wires go up.
foreach {layer adjustment} $::env(ROUTING_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $build/reports/global_route.congestion.rpt -verbose

estimate_parasitics -global_routing
report_stage global_route_before_repair

# Repair on global-route parasitics
# Setup read about 30 ps worse here than after the trees in run 015, and the
# router was started with it. Slew, setup and then hold are repaired on the
# routed lengths, and only the nets that repair and legalisation touched are
# routed again. In run 030 the extracted wire capacitance of a net was up
# to 25% over this estimate for one net in ten, and the detailed route
# left 752 slew misses where this stage left 69, so slew and capacitance
# are repaired to 75% of their limits, and setup to a margin.
repair_design -slew_margin $::env(ROUTE_SLEW_MARGIN) -cap_margin $::env(ROUTE_SLEW_MARGIN) -verbose
repair_timing -setup -setup_margin $::env(ROUTE_SETUP_MARGIN) -repair_tns $::env(ROUTE_SETUP_REPAIR_TNS) \
  -max_iterations $::env(SETUP_REPAIR_ITERATIONS) -verbose
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/global_route.congestion.rpt

# Setup again on the legalised cells and their new routes. In run 026 the
# legalisation and reroute after the hold repair took the lookup's hint
# compare from -20.7 to -136.6 ps, which the repair had not seen.
estimate_parasitics -global_routing
report_stage global_route_legalised
repair_timing -setup -setup_margin $::env(ROUTE_SETUP_MARGIN) -repair_tns $::env(ROUTE_SETUP_REPAIR_TNS) \
  -max_iterations $::env(SETUP_REPAIR_ITERATIONS) -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/global_route.congestion.rpt
global_connect

estimate_parasitics -global_routing
check_supplies global_route
check_constraints global_route
report_electrical global_route
report_stage global_route
report_checks -path_delay min -group_path_count 5 -digits 1 -corner fast > $build/reports/global_route.hold.txt
puts "global_route: worst hold slack [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps"
write_guides $build/5_global_route.guide
write_stage 5_global_route

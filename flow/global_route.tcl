# Global routing, with the reserved M7 bands blocked since the floorplan

source flow/setup.tcl
source flow/checks.tcl
load_stage $build/4_cts.odb
set ::clock_tree_built 1
read_constraints

# Routing resources held back per layer for the detailed router
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  $::env(ROUTING_LAYER_ADJUSTMENT)
global_route -congestion_report_file $build/reports/global_route.congestion.rpt -verbose

estimate_parasitics -global_routing
report_stage global_route_before_repair

# Repair on global-route parasitics
# Setup read about 30 ps worse here than after the trees in run 015, and the
# router was started with it. Slew, setup and then hold are repaired on the
# routed lengths, and only the nets that repair and legalisation touched are
# routed again.
repair_design -verbose
repair_timing -setup -repair_tns $::env(ROUTE_SETUP_REPAIR_TNS) \
  -max_iterations $::env(SETUP_REPAIR_ITERATIONS) -verbose
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -verbose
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

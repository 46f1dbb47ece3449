# Detailed routing on M2 to M7, with the reserved M7 bands blocked

source flow/setup.tcl
source flow/checks.tcl
load_stage $build/5_global_route.odb

# Antenna repair on the global routes, before any wire is drawn
repair_antennas -iterations $::env(ANTENNA_ITERATIONS) -ratio_margin $::env(ANTENNA_RATIO_MARGIN)

# Decaps and fillers go into the free rows ahead of the router, which then
# keeps its wires clear of their M1 shapes. Decaps placed after routing can
# break spacing to the wires beside them.
filler_placement -prefix FILLER_ [concat $::env(DECAP_CELLS) $::env(FILL_CELLS)]
global_connect
check_placement -verbose

# Layers come from load_stage and threads from the session (NUM_CORES)
set reports $build/reports
detailed_route -output_drc $reports/route.drc.rpt -output_maze $build/logs/route.maze.log \
  -drc_report_iter_step 5 -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1

set markers [drt::detailed_route_num_drvs]

# Signal nets with pins on two or more instances or ports and no wire
set block [ord::get_db_block]
set unrouted 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} {
    incr unrouted
    if {$unrouted <= 10} {
      puts "route: [$net getName] has no wire"
    }
  }
}

check_antennas -report_file $reports/route.antenna.txt
set antennas [ant::antenna_violation_count]
puts "route: $markers router markers, $antennas antenna violations, $unrouted unrouted nets"
if {$unrouted} {
  error "route: $unrouted signal nets are not routed"
}
report_design_area
write_stage 5_route

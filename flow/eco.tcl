# Repair on the routed database: slew, setup and hold at both corners on
# extracted parasitics, then every signal net unrouted, to be routed again
# from its guide

source flow/setup.tcl
source flow/checks.tcl
load_stage $build/5_route.odb
set ::clock_tree_built 1
read_constraints
set block [ord::get_db_block]
set reports $build/reports

source flow/eco_common.tcl

define_process_corner -ext_model_index 0 rules
read_parasitics 5_eco_routed
report_corners eco_before

set before [cell_snapshot]

remove_fillers
global_route -start_incremental

# Tie cells, one beside each load. A shared tie net spans the die and
# breaks the slew limit on the constant outputs.
foreach port {TIELOx1_ASAP7_75t_L/L TIEHIx1_ASAP7_75t_L/H} {
  repair_tie_fanout -separation 1 $port
}

# The route redraws every wire after the repair. In run 020 that moved the
# egress enables from m_axis_tready by up to 24 ps of setup, and the nine
# clock-gate enables of one net 1 ps past the 320 ps slew limit, so the
# repair works to 30 ps of setup and 90% of the slew limit.
set setup_margin 30
set_max_transition 288 [current_design]

set slew_nets [slew_violators]
set slew_buffers 0
foreach net $slew_nets {
  incr slew_buffers [buffer_loads $net]
}
puts "eco: [llength $slew_nets] nets over the slew limit on extracted parasitics, $slew_buffers buffers"

repair_design -verbose
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_iterations $::env(SETUP_REPAIR_ITERATIONS) -verbose
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -verbose

set legalised [legalise_changed $before]
puts "eco: [llength [dict get $legalised changed]] cells new, resized or moved,\
  [llength [dict get $legalised nets]] nets with new global routes"
global_route -end_incremental -congestion_report_file $reports/eco.congestion.rpt

# Every signal wire is then destroyed and the router draws all nets again
# from their guides. Routing only the touched nets stalled at 1,164 router
# violations, most of them shorts on M2 beside the new cells, which the
# router did not clear by moving the wires of untouched nets (runs/018).
set destroyed 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
puts "eco: $destroyed further nets unrouted, to be routed from their guides"

# The route session reads its guides from the database
set unguided 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {![llength [$net getGuides]]} {
    incr unguided
  }
}
puts "eco: $unguided nets to route without a guide"
if {$unguided} {
  error "eco: $unguided nets to route have no global-route guide"
}

filler_placement -prefix FILLER_ [concat $::env(DECAP_CELLS) $::env(FILL_CELLS)]
global_connect
check_placement -verbose

# The route runs in a session of its own: this one's timing data and
# parasitics beside the router's took the machine's memory
write_stage 5_eco_placed

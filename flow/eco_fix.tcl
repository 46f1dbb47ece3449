# Second ECO round on the routed ECO database: buffers on the nets that the
# route left over the slew limit and hold repair on the extracted
# parasitics, with only the nets of new and moved cells routed again

source flow/setup.tcl
source flow/checks.tcl
load_stage $build/5_eco.odb
set ::clock_tree_built 1
read_constraints
source flow/eco_common.tcl
set reports $build/reports

define_process_corner -ext_model_index 0 rules
read_parasitics 5_eco
report_corners fix_before

set before [cell_snapshot]
remove_fillers
global_route -start_incremental

# The first round's new routes can detour through crowded regions and leave
# slew misses on long nets of many loads, such as the key bits of the
# lookup's refused-key entries. These nets are buffered on their routed
# slew, to 90% of the limit as in the first round.
set_max_transition 288 [current_design]
set slew_nets [slew_violators]
set slew_buffers 0
foreach net $slew_nets {
  incr slew_buffers [buffer_loads $net]
}
puts "fix: [llength $slew_nets] nets over the slew limit, $slew_buffers buffers"

# Hold at both corners on the extracted wires. The scan shift paths from
# one flop's QN to the next one's SI are the shortest in the block, and
# the full route moved a few of them under zero.
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -verbose

set legalised [legalise_changed $before]
puts "fix: [llength [dict get $legalised changed]] cells new, resized or moved,\
  [llength [dict get $legalised nets]] nets with new global routes"
global_route -end_incremental -congestion_report_file $reports/fix.congestion.rpt

filler_placement -prefix FILLER_ [concat $::env(DECAP_CELLS) $::env(FILL_CELLS)]
global_connect
check_placement -verbose

route_changed fix 5_eco_fix
set markers [drt::detailed_route_num_drvs]
check_antennas -report_file $reports/fix.antenna.txt
set antennas [ant::antenna_violation_count]
puts "fix: $markers router markers, $antennas antenna violations"
if {$markers || $antennas} {
  error "fix: the route left $markers markers and $antennas antenna violations"
}
write_stage 5_eco_fix

# Extraction drops the router's patches, so it comes after the database
read_extraction 5_eco_fix
report_corners fix_after
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 \
  -corner slow > $reports/fix.setup.slow.txt
report_checks -path_delay min -group_path_count 20 -fields {slew cap fanout} -digits 1 \
  -corner fast > $reports/fix.hold.fast.txt
report_cells fix

# Extraction of the routed database for the ECO's repair. It runs in a
# session of its own and writes no database, since extraction drops the
# router's patches from the wires in memory, and a route started from such
# a database finds a third of the nets' pins unconnected.

source flow/setup.tcl
load_stage $build/5_route.odb
set clashes [llength [clashing_nets]]
if {$clashes} {
  error "$clashes nets bear an instance's name, and the SPEF would lose their wires"
}
define_process_corner -ext_model_index 0 rules
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/5_eco_routed.spef

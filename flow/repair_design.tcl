# Electrical repair on the global placement

source flow/setup.tcl
source flow/checks.tcl
load_stage $build/3_global_place.odb

# ABC sized its buffer trees without wires and strung them into chains, so
# they come out and the nets are buffered again along their placed sinks.
remove_buffers
buffer_ports

estimate_parasitics -placement
repair_design -verbose
global_connect

check_supplies repair_design
estimate_parasitics -placement
report_electrical repair_design
report_stage repair_design
write_stage 3_repaired

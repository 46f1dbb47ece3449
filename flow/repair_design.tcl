# Electrical repair on the global placement

source flow/setup.tcl
source flow/checks.tcl
load_stage $build/3_global_place.odb

# Timing-driven placement keeps the buffers of its own repairs, which are
# better than a second pass: taking them out and buffering again cost 376 ps.
# Without it, ABC's buffer trees, sized without wires, come out first.
if {!$::env(GPL_TIMING_DRIVEN)} {
  remove_buffers
}
buffer_ports

estimate_parasitics -placement
repair_design -verbose
global_connect

check_supplies repair_design
estimate_parasitics -placement
report_electrical repair_design
report_stage repair_design
write_stage 3_repaired

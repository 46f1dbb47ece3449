# Setup repair on placement parasitics

source flow/setup.tcl
source flow/checks.tcl
load_stage $build/3_repaired.odb
estimate_parasitics -placement

# Repair works on the worst paths only, in rounds of a fixed number of
# iterations, each reported. With some 22,000 failing endpoints, a pass over
# all of them moved the total by half a percent in four minutes.
for {set round 1} {$round <= $::env(SETUP_REPAIR_ROUNDS)} {incr round} {
  repair_timing -setup -repair_tns 0 -max_iterations $::env(SETUP_REPAIR_ITERATIONS) -verbose
  report_stage repair_timing_$round
}
global_connect

check_supplies repair_timing
estimate_parasitics -placement
report_electrical repair_timing
report_stage repair_timing
write_stage 3_resized

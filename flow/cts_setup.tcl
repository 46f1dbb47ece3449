# Setup repair on the built trees

source flow/setup.tcl
source flow/checks.tcl
load_stage $build/4_1_cts_tree.odb
set_wire_rc -clock -layer M5

# Port budgets are now counted from the mean arrival at the registers
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

# The clock tree stage copies clock gates, and every copy keeps the
# original's enable net, so that net's driver now drives all the copies
# (run 034: one AND3x1 on 31 copies, 76.3 fF, 735 ps of slew). Repair the
# nets' slew and capacitance before the setup repair reads their delays.
repair_design -verbose
estimate_parasitics -placement

repair_timing -setup -repair_tns 0 -max_iterations $::env(SETUP_REPAIR_ITERATIONS) -verbose
report_stage cts_setup
write_stage 4_2_cts_setup

# Scan shift mode at 100 MHz

# Clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name axil_clk -period 10000 [get_ports s_axil_aclk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Shift holds scan_en high, so every register takes its scan input and every
# clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# Interface budgets
set ingress_budget 900
set egress_budget 900
set north_budget 900
# The core reset keeps the north edge's 900 ps at 10 ns
set reset_budget 900

source constraints/fru_ports.sdc

# Functional mode

# Clocks
create_clock -name clk -period 1000 [get_ports clk]
create_clock -name axil_clk -period 2000 -waveform {0 1000} [get_ports s_axil_aclk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Scan shift is off in functional operation, so chains, the scan_en tree and
# the clock gates' test enables carry no functional path.
set_case_analysis 0 [get_ports scan_en]

# Interface budgets
set ingress_budget 400
set egress_budget 500
set north_budget 900

source constraints/fru_ports.sdc

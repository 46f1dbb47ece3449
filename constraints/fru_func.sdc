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
# rst_n is a registered reset from the port slice's reset distribution, one
# partition away like the egress, so it gets 500 ps of the 1 ns clock. The
# north edge's 900 ps belongs to the register port and the scan ports; on
# rst_n it leaves the first reset stage about 62 ps for setup and hold
# together, less about 88 ps of OCV on the two insertions (runs/021).
set reset_budget 500

source constraints/fru_ports.sdc

# scan_in reaches only the first scan input of its chain, and every SE pin
# sits on scan_en, which is held at 0 here, so no register samples scan_in.
# OpenSTA still checks setup at SI under that case, so the path is cut.
# scripts/check_floorplan (make check-scan) fails on a layout where either
# condition breaks.
set_false_path -from [get_ports {scan_in[*]}]

# Scan shift mode at 100 MHz

# Clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name axil_clk -period 10000 [get_ports s_axil_aclk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# scan_en is left free, so both its levels are timed at 10 ns: the scan
# inputs with every clock gate open, and the functional inputs. Its own paths
# (SE pins, clock gates' test enables, the SRAM enable gating and the
# scan_out gates) are timed in this mode alone, since func holds it at 0.

# Interface budgets
set ingress_budget 900
set egress_budget 900
set north_budget 900
# The core reset keeps the north edge's 900 ps at 10 ns
set reset_budget 900

source constraints/fru_ports.sdc

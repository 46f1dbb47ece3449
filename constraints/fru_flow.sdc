# Implementation constraints: functional clocks with scan_en left free

# Clocks
create_clock -name clk -period 1000 [get_ports clk]
create_clock -name axil_clk -period 2000 -waveform {0 1000} [get_ports s_axil_aclk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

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

# m_axis_tready loads the egress registers (about 290 flops) through a buffer
# tree. Run 024 ended its repair at the budget and the ECO route then took
# 12 ps from it, so the flow repairs this input against 30 ps more than
# sign-off gives it.
set_input_delay {*}$core_clock -max [expr {$egress_budget + 30}] [get_ports m_axis_tready]

# scan_en is left free so that placement and repair see the scan paths and
# fix their hold. Its setup is a shift-mode figure at 10 ns (fru_shift.sdc
# leaves scan_en free as well), so the 1 ns check from the port is dropped
# here.
set_false_path -setup -from [get_ports scan_en]

# The scan ports carry only shift paths: in the func mode scan_en holds every
# scan_out gate closed and every SE pin low, and the shift mode times them at
# 10 ns. At 1 ns they would only draw repair effort here, so their setup is
# dropped in this file alone. Hold stays timed.
set_false_path -setup -from [get_ports {scan_in[*]}]
set_false_path -setup -to [get_ports {scan_out[*]}]

# Shantou-FRU sign-off limits, from the specification
kind = "block"
kit = "asap7"
cells = 344000                 # ceiling: twice the planned 172,000, the frozen netlist's count with 8 banks
                               # (the first estimate of about 50,000 was corrected at RTL freeze)

[limits]
ir_drop_pct = 3                # static drop per rail

[routing]
top_layer = "M7"               # signals on M1 to M7
top_supply_layer = "M9"        # M8 and M9 carry power

[power]
macro_mw.fakeram7_256x256 = 4.0
macro_mw.fakeram7_2048x39 = 2.5
macro_mw.fakeram_256x128 = 2.0
macro_mw.fakeram_256x64 = 1.0
macro_mw.fakeram7_256x32 = 1.0
macro_mw.fakeram7_128x64 = 1.0
macro_mw.fakeram7_64x28 = 1.0

# Clocks
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "axil_clk"
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Port budgets
[[timing.port]]
name = "s_axis_*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "m_axis_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# Core reset: a registered reset from the port slice's reset distribution,
# one partition away like the egress; the north edge's 900 ps is the AXI4-Lite
# and scan ports' budget, not the core clock's
[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "*"
input_ns = [0.0, 0.9]
output_ns = [0.0, 0.9]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# Throughput, from the workload run
[[goal]]
figure = "bench_ingress_gbps"
min = 200.0

[[goal]]
figure = "bench_insert_interval_cycles"
max = 4.0

[[goal]]
figure = "bench_egress_gaps"        # idle cycles inside a datagram: 256 bits per cycle
max = 0

[[goal]]
figure = "bench_fragments_lost"
max = 0

# Outline, fixed at RTL freeze: die 443.59 x 297.17 um, 50% starting utilization at 1.5:1
[[goal]]
figure = "die_area_um2"
max = 131824

include = "signoff/fru.limits.toml"
design = "design.json"

# The design is large (over 200,000 cells after routing): every tool gets
# three times its usual time before a check counts as timed out
patience = 3

# Both clocks come from the chip's core root: axil_clk rises on every other clk rise
related_clocks = [["clk", "axil_clk"]]

[[mode]]
name = "func"
sdc = ["constraints/fru_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fru_shift.sdc"]

[files]
synth = "build/flow/1_synth.v"
odb = "build/flow/6_final.odb"
gds = "build/flow/6_final.gds"

# Every macro simulates with the project's model, which replaces a written word
# (the kit's models OR it into the old one, and two are empty stubs)
[[macro]]
name = "fakeram7_256x256"
model = ["sim/macros/fakeram7_256x256.v"]

[[macro]]
name = "fakeram7_2048x39"
model = ["sim/macros/fakeram7_2048x39.v"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/macros/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/macros/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["sim/macros/fakeram7_256x32.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["sim/macros/fakeram7_128x64.v"]

[[macro]]
name = "fakeram7_64x28"
model = ["sim/macros/fakeram7_64x28.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by placement after synthesis, and scan_out is gated by scan_en"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lock-up latches where a scan chain passes from the core clock to the register clock"

[[allow]]
what = "unread_input"
names = ["s_axil_wdata[24]", "s_axil_wdata[25]", "s_axil_wdata[26]", "s_axil_wdata[27]",
         "s_axil_wdata[28]", "s_axil_wdata[29]", "s_axil_wdata[30]", "s_axil_wdata[31]",
         "s_axil_wstrb[3]"]
reason = "no writable register field lies above bit 23, and bits outside a field are not stored (the specification's register map)"

[[allow]]
what = "constant_output"
names = ["s_axil_bresp[0]", "s_axil_rresp[0]"]
reason = "the slave answers only OKAY (00) and SLVERR (10), so bit 0 of each response is always 0"

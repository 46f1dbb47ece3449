# Flow settings for fru, by stage

# Kit
export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export VT_FLAVOURS = LVT RVT SLVT
export MACROS = fakeram7_256x256 fakeram7_2048x39 fakeram_256x128 fakeram_256x64 \
                fakeram7_256x32 fakeram7_128x64 fakeram7_64x28
# The kit's small-drive cells (xp33, xp5, xp67 and the like) are allowed:
# without them the search-rate logic of review row P5 takes the floorplan
# over its utilization band (runs/035)
export DONT_USE = *x1p*_ASAP7* SDF* ICG* DFFHQx4*

# Floorplan
# The outline was fixed at RTL freeze from the frozen netlist's 64,319 um2 of
# cells (scan flops included) and macros at 50% utilization and 1.5:1, which
# gives a die of 443.59 x 297.17 um. Empty sizes make the core follow the
# synthesized area again.
export CORE_UTILIZATION = 50
export CORE_ASPECT = 1.5
export CORE_WIDTH ?= 439.27
export CORE_HEIGHT ?= 292.85
export CORE_MARGIN = 2.16
export MACRO_HALO = 2.0
export BANK_CHANNEL = 24.0
export BANK_PAIR_GAP = 4.0
export CONTEXT_CHANNEL = 10.0
export WEST_LOGIC = 10.0
export LEVEL_CHANNEL = 14.0
export EGRESS_STRIP = 10.0
export TAP_DISTANCE = 25
# Threads of each OpenROAD stage, pinned here so that a stage's key holds
# its thread count and a rebuild repeats its bytes; NUM_CORES sets only the
# sign-off command's jobs and the steps that run side by side. The machine
# has 15 cores and 47 GB: every stage but the two detailed routes takes 14
# threads, since nothing runs beside the flow in make signoff.
export THREADS_floorplan = 14

# Routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export MIN_CLOCK_LAYER = M4
export M7_BAND_TRACKS = 32
export M7_BAND_PERIOD = 96

# Scan
export SCAN_CHAINS = 8

# Placement
export PLACE_DENSITY_ADDON = 0.20
# Timing-driven placement took the worst slack after electrical repair from
# -1,109 to -454 ps and the total from -3,198 to -81 ns on the same netlist,
# for about 30 more minutes. CI places without it (flow-ci), since it judges
# constraints and the floorplan there, not timing.
export GPL_TIMING_DRIVEN ?= 1
export GPL_ROUTABILITY_DRIVEN = 1
export THREADS_global_place = 14

# Placement repair
export SETUP_REPAIR_ROUNDS = 4
export SETUP_REPAIR_ITERATIONS = 300
export THREADS_repair_design = 14
export THREADS_repair_timing = 14
export THREADS_detail_place = 14

# Clock tree
# The tree is built on the flops and on copies of the clock gates, each copy
# driving at most CTS_GATE_SINKS registers within CTS_GATE_SPAN um (width plus
# height), so that no tree is built below a gate. Clock cells are SLVT.
export CTS_GATE_CELL = ICGx4_ASAP7_75t_SL
export CTS_GATE_SINKS = 16
export CTS_GATE_SPAN = 30
export CTS_ROOT_BUFFER = BUFx16f_ASAP7_75t_SL
export CTS_BUFFERS = BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL
export CTS_ROOT_STEP = 15
export CTS_SPLIT_WIRE = 10
# Balance chains are counted from each buffer's delay at SS into one clock
# pin (run 018's BUFx4_L took 28 to 31 ps), and registers that share a net
# with gates first get a driver of their own.
export CTS_DELAY_BUFFER = BUFx4_ASAP7_75t_L
export CTS_BALANCE_STEP = 31
export CTS_FINE_BUFFER = BUFx3_ASAP7_75t_SL
export CTS_FINE_STEP = 20
export CTS_BALANCE_DRIVER = BUFx16f_ASAP7_75t_SL
export CTS_BALANCE_DRIVER_DELAY = 24
export CTS_BALANCE_PERCENTILE = 99
# Taps are BUFx16f every 50 um, which reach the SRAMs in the corners in
# time where a BUFx8 stage took 20 ps at FF. A stage's delay (early at FF,
# midway at SS) only picks a tap's first tree point, and the arrivals then
# decide. The SRAM clocks lead the flops' mean arrival at FF by
# SRAM_CLOCK_LEAD ps to cover their 50 ps input hold and the 8 ps hold
# uncertainty.
export CTS_TAP_BUFFER = BUFx16f_ASAP7_75t_SL
export CTS_TAP_SPACING = 50
export CTS_TAP_STAGE_SLOW = 25
export CTS_TAP_STAGE_FAST = 15
export SRAM_CLOCK_LEAD = 60
export PORT_CLOCK_TOLERANCE = 15
export HOLD_MARGIN = 10
export HOLD_REPAIR ?= 1
export THREADS_cts = 14

# Global routing, and repair on its parasitics
export ROUTING_LAYER_ADJUSTMENTS = M2 0.55 M3 0.45 M4 0.3 M5 0.15 M6 0.15 M7 0.1
export ROUTE_SETUP_REPAIR_TNS = 20
export ROUTE_SLEW_MARGIN = 25
export ROUTE_SETUP_MARGIN = 15
export THREADS_global_route = 14

# Detailed routing
# Antenna repair on the global routes, with a 30% margin on the ratio rules
export ANTENNA_ITERATIONS = 5
export ANTENNA_RATIO_MARGIN = 30
# The router's own limit on rounds; a run is stopped by hand if it stalls
export ROUTE_ITERATIONS = 64
# The detailed router took 29.5 GB on 12 threads (runs/021), so the two
# routes stay at 12; the other stages after it take 14, the views 4 each,
# since they run beside the sign-off command.
export THREADS_detail_route = 12
export THREADS_eco = 14
export THREADS_eco_route = 12
export THREADS_eco_fix = 12
export THREADS_eco_vt = 14
export THREADS_final = 14
export THREADS_views = 4

# Fill before detailed routing, the widest cells first. The filler placer
# fills each gap with cells of its neighbours' threshold implant, so every
# flavour in the rows needs its own decaps and fillers.
FILL_TAGS := L R SL
export DECAP_CELLS = $(foreach size,10 6 4 2 1,$(foreach tag,$(FILL_TAGS),DECAPx$(size)_ASAP7_75t_$(tag)))
export FILL_CELLS = $(foreach tag,$(FILL_TAGS),FILLER_ASAP7_75t_$(tag) FILLERxp5_ASAP7_75t_$(tag))

# Insert engine unit test: make run (or make run SEED=n CASE=name)
ROOT := $(abspath ../../..)
BUILD ?= $(ROOT)/build/insert/unit
SEED ?= 1
CASE ?= all

RTL := $(ROOT)/rtl/fru_pkg.sv $(ROOT)/rtl/fru_sram.sv $(ROOT)/rtl/fru_clock_gate.sv \
       $(wildcard $(ROOT)/rtl/fru_insert_*.sv) \
       $(wildcard $(ROOT)/sim/macros/fakeram*.v) $(ROOT)/sim/cells/ICGx1_ASAP7_75t_R.v

VERILATOR_FLAGS := --cc --exe --build -j 2 -O2 --assert -Wno-fatal -Wno-lint -Wno-style \
                   --top-module fru_insert_engine -Mdir $(BUILD) \
                   -CFLAGS "-O1 -std=c++17" $(EXTRA_FLAGS)

.PHONY: build run seeds clean

build: $(BUILD)/Vfru_insert_engine

$(BUILD)/Vfru_insert_engine: $(RTL) tb_insert.cpp
	@mkdir -p $(BUILD)
	verilator $(VERILATOR_FLAGS) $(RTL) $(abspath tb_insert.cpp) -o Vfru_insert_engine > $(BUILD)/verilate.log 2>&1 || (cat $(BUILD)/verilate.log; exit 1)

run: build
	$(BUILD)/Vfru_insert_engine $(CASE) $(SEED)

seeds: build
	for seed in 1 2 3 4 5 6 7 8; do $(BUILD)/Vfru_insert_engine all $$seed || exit 1; done

clean:
	rm -rf $(BUILD)

# Level step measurement, and its demonstration on a copy with an extra stage
.PHONY: level-step level-step-broken
level-step:
	$(ROOT)/tests/latency/level_step.sh rtl

level-step-broken:
	! $(ROOT)/tests/latency/level_step.sh broken

# Unit-level timing at the slow corner (yosys and OpenSTA, a few minutes)
.PHONY: timing
timing:
	$(ROOT)/tests/unit/insert/timing.sh

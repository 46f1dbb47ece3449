# Insert engine unit test: make run (or make run SEED=n CASE=name)
ROOT := $(abspath ../../..)
BUILD := $(ROOT)/build/insert/unit
SEED ?= 1
CASE ?= all

RTL := $(ROOT)/rtl/fru_pkg.sv $(ROOT)/rtl/fru_sram.sv \
       $(wildcard $(ROOT)/rtl/fru_insert_*.sv) \
       $(wildcard $(ROOT)/sim/macros/fakeram*.v)

VERILATOR_FLAGS := --cc --exe --build -j 4 -O2 -Wno-fatal -Wno-lint -Wno-style \
                   --top-module fru_insert_engine -Mdir $(BUILD) \
                   -CFLAGS "-O1 -std=c++17" $(EXTRA_FLAGS)

.PHONY: build run clean

build: $(BUILD)/Vfru_insert_engine

$(BUILD)/Vfru_insert_engine: $(RTL) tb_insert.cpp
	@mkdir -p $(BUILD)
	verilator $(VERILATOR_FLAGS) $(RTL) $(abspath tb_insert.cpp) -o Vfru_insert_engine > $(BUILD)/verilate.log 2>&1 || (cat $(BUILD)/verilate.log; exit 1)

run: build
	$(BUILD)/Vfru_insert_engine $(CASE) $(SEED)

clean:
	rm -rf $(BUILD)

# Level step measurement, and its demonstration on a copy with an extra stage
.PHONY: level-step level-step-broken
level-step:
	$(ROOT)/tests/latency/level_step.sh rtl

level-step-broken:
	! $(ROOT)/tests/latency/level_step.sh broken

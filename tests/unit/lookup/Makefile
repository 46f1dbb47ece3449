# Context lookup unit test
ROOT  := $(abspath ../../..)
BUILD ?= $(ROOT)/build/lookup/lookup
RTL   := $(ROOT)/rtl/fru_pkg.sv $(ROOT)/rtl/fru_clock_gate.sv $(ROOT)/rtl/fru_sram.sv \
         $(ROOT)/rtl/fru_lookup_queue.sv $(ROOT)/rtl/fru_lookup_refused.sv \
         $(ROOT)/rtl/fru_context_lookup.sv
MODELS := $(ROOT)/sim/macros/fakeram_256x128.v $(ROOT)/sim/cells/ICGx1_ASAP7_75t_R.v

.PHONY: test lint check-fails clean

test: $(BUILD)/Vlookup_harness
	$(BUILD)/Vlookup_harness --episodes=6

# The bench must report a miss when its model is wrong
check-fails: $(BUILD)/Vlookup_harness
	! $(BUILD)/Vlookup_harness --corrupt

lint:
	verilator --lint-only -Wall -Wno-UNUSEDPARAM -Wno-UNUSEDSIGNAL $(RTL) $(MODELS) \
	  --top-module fru_context_lookup

$(BUILD)/Vlookup_harness: $(RTL) $(MODELS) lookup_harness.sv lookup_tb.cpp
	mkdir -p $(BUILD)
	verilator --cc --exe --build -j 2 -O2 -Wno-fatal -Wno-UNUSEDPARAM -Wno-UNUSEDSIGNAL \
	  --top-module lookup_harness -Mdir $(BUILD) -o Vlookup_harness \
	  $(RTL) $(MODELS) lookup_harness.sv lookup_tb.cpp

clean:
	rm -rf $(BUILD)

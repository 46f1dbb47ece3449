# Header extractor unit test
ROOT  := $(abspath ../../..)
BUILD ?= $(ROOT)/build/lookup/extract
RTL   := $(ROOT)/rtl/fru_pkg.sv $(ROOT)/rtl/fru_header_extract.sv

.PHONY: test lint check-fails clean

test: $(BUILD)/Vextract_harness
	$(BUILD)/Vextract_harness --packets=20000

# The bench must report a miss when its expectations are wrong
check-fails: $(BUILD)/Vextract_harness
	! $(BUILD)/Vextract_harness --packets=200 --corrupt

lint:
	verilator --lint-only -Wall -Wno-UNUSEDPARAM $(RTL) --top-module fru_header_extract

$(BUILD)/Vextract_harness: $(RTL) extract_harness.sv extract_tb.cpp
	verilator --cc --exe --build -j 2 -O2 -Wno-fatal -Wno-UNUSEDPARAM \
	  --top-module extract_harness -Mdir $(BUILD) -o Vextract_harness \
	  $(RTL) extract_harness.sv extract_tb.cpp

clean:
	rm -rf $(BUILD)

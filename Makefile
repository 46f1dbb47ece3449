# ----------------------------------------------------------------------------
# Four-state reset check
# ----------------------------------------------------------------------------

.PHONY: reset-check reset-check-demo registers-test

# Icarus from an all-X start: no control output unknown after both resets
reset-check:
	tests/reset/run

# The same check on a register block whose s_axil_rvalid has no reset must fail
reset-check-demo:
	tests/reset/run --demo

registers-test:
	tests/unit/registers/run.sh

# ----------------------------------------------------------------------------
# Top-level testbench
# ----------------------------------------------------------------------------

BENCH_BUILD := build/bench
BENCH_RTL := rtl/fru_pkg.sv $(filter-out rtl/fru_pkg.sv,$(sort $(wildcard rtl/*.sv)))
BENCH_RUNS := workload ordered overlap invalid collision timeout exhaust \
  reset_core reset_axil reset_both train registers
BENCH_MODELS := $(wildcard sim/macros/*.v) $(wildcard sim/cells/*.v)
BENCH_FILES := tests/bench/fru_tb.sv
BENCH_BIN := $(BENCH_BUILD)/obj/fru_tb
BENCH_PERIOD_NS ?= 1

.PHONY: bench bench-one bench-cases bench-cases-check bench-model

$(BENCH_BIN): $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_FILES)
	@mkdir -p $(BENCH_BUILD)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 \
	  --top-module fru_tb -Mdir $(BENCH_BUILD)/obj -o fru_tb \
	  $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_FILES) > $(BENCH_BUILD)/build.log 2>&1 || \
	  { grep -E '^%Error' $(BENCH_BUILD)/build.log | head -20; exit 1; }

# A run passes when its last line is BENCH PASS and nothing failed before it
bench: $(BENCH_BIN)
	@passed=0; failed=0; start=$$(date +%s.%N); \
	for run in $(BENCH_RUNS); do \
	  log=$(BENCH_BUILD)/$$run.log; \
	  timeout 120 $(BENCH_BIN) +test=$$run +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
	  if [ "$$(grep -vE '^(- |FIGURE )' $$log | tail -n 1)" = "BENCH PASS" ] && \
	     ! grep -qE 'BENCH FAIL|%Error|Assertion failed' $$log; then \
	    passed=$$((passed + 1)); echo "pass $$run"; \
	  else \
	    failed=$$((failed + 1)); echo "FAIL $$run: $$(grep -m 1 -E 'ERROR|BENCH FAIL|%Error' $$log)"; \
	  fi; \
	  grep '^FIGURE' $$log || true; \
	done; \
	echo "bench: $$(echo "$$(date +%s.%N) - $$start" | bc) s for all runs"; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

bench-one: $(BENCH_BIN)
	$(BENCH_BIN) +test=$(TEST) +period_ns=$(BENCH_PERIOD_NS) | tee $(BENCH_BUILD)/$(TEST).log
	@[ "$$(grep -vE '^(- |FIGURE )' $(BENCH_BUILD)/$(TEST).log | tail -n 1)" = "BENCH PASS" ]

# Case files are committed; bench-cases rewrites them from the model, and
# bench-cases-check fails when the committed ones are out of date
bench-cases:
	python3 tests/gen/gen_cases.py

bench-cases-check:
	@mkdir -p $(BENCH_BUILD)/cases
	python3 tests/gen/gen_cases.py --out $(BENCH_BUILD)/cases > /dev/null
	diff -rq tests/cases $(BENCH_BUILD)/cases

bench-model:
	python3 -m unittest discover -s model -t model -v

# Shantou-FRU

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 4
PYTHON_EXE ?= python3
export FLOW_HOME NUM_CORES PYTHON_EXE

RTL := rtl/fru_pkg.sv $(filter-out rtl/fru_pkg.sv,$(sort $(wildcard rtl/*.sv)))

# ----------------------------------------------------------------------------
# Physical flow
# ----------------------------------------------------------------------------

include flow/settings.mk

FLOW_BUILD := build/flow
ORFS_BUILD := $(FLOW_BUILD)/orfs
export FLOW_BUILD
export FLOW_SDC := constraints/fru_flow.sdc
failed = { grep -E '^\[ERROR' $(FLOW_BUILD)/logs/$(1).log | tail -5; tail -4 $(FLOW_BUILD)/logs/$(1).log; exit 1; }
OPENROAD := openroad -exit -no_splash
# Each stage runs on its own pinned thread count (flow/settings.mk)
threads = -threads $(THREADS_$(1))
SIGNOFF_CONFIG := signoff/fru.toml

# A stage is redone when the content of its inputs changes. Each stage's key
# file holds a digest of its scripts, settings and sources, and is rewritten
# only when that digest changes.
# Settings count for a stage from the top of flow/settings.mk to the end of
# the stage's own section, so that a change in a later section redoes no
# earlier stage.
digest = $(firstword $(shell cat $(1) | sha256sum))
settings_upto = $(firstword $(shell sed -n '1,/^# $(1)/p' flow/settings.mk | sha256sum))
SETTINGS_synth := $(call settings_upto,Floorplan$$)
SETTINGS_floorplan := $(call settings_upto,Placement$$)
SETTINGS_place := $(call settings_upto,Clock tree$$)
SETTINGS_cts := $(call settings_upto,Global routing)
SETTINGS_global_route := $(call settings_upto,Detailed routing$$)
SETTINGS_DIGEST := $(call digest,flow/settings.mk)
# The final stage takes the ECO's database after its threshold swap; ECO=0
# takes the route's
ECO ?= 1
FINAL_SOURCE := $(if $(filter 1,$(ECO)),5_eco_vt,5_route)
export FINAL_SOURCE

KEY_synth := $(call digest,$(RTL) flow/synth.mk flow/synth.tcl $(FLOW_SDC)) $(SETTINGS_synth)
KEY_floorplan := $(call digest,flow/setup.tcl flow/checks.tcl flow/scan.tcl flow/floorplan.tcl \
  flow/macros.tcl flow/pins.tcl flow/bands.tcl flow/pdn.tcl constraints/*.sdc) $(SETTINGS_floorplan) threads=$(THREADS_floorplan)
KEY_global_place := $(call digest,flow/setup.tcl flow/checks.tcl flow/scan.tcl flow/global_place.tcl \
  constraints/*.sdc) $(SETTINGS_place) timing-driven=$(GPL_TIMING_DRIVEN) threads=$(THREADS_global_place)
KEY_repair_design := $(call digest,flow/setup.tcl flow/checks.tcl flow/repair_design.tcl \
  constraints/*.sdc) $(SETTINGS_place) timing-driven=$(GPL_TIMING_DRIVEN) threads=$(THREADS_repair_design)
KEY_repair_timing := $(call digest,flow/setup.tcl flow/checks.tcl flow/repair_timing.tcl \
  constraints/*.sdc) $(SETTINGS_place) threads=$(THREADS_repair_timing)
KEY_detail_place := $(call digest,flow/setup.tcl flow/checks.tcl flow/detail_place.tcl \
  constraints/*.sdc) $(SETTINGS_place) threads=$(THREADS_detail_place)
KEY_cts := $(call digest,flow/setup.tcl flow/checks.tcl flow/scan.tcl flow/cts.tcl \
  constraints/*.sdc) $(SETTINGS_cts) threads=$(THREADS_cts)
KEY_cts_setup := $(call digest,flow/setup.tcl flow/checks.tcl flow/cts_setup.tcl \
  constraints/*.sdc) $(SETTINGS_cts) threads=$(THREADS_cts)
KEY_cts_hold := $(call digest,flow/setup.tcl flow/checks.tcl flow/cts_hold.tcl \
  constraints/*.sdc) $(SETTINGS_cts) hold-repair=$(HOLD_REPAIR) threads=$(THREADS_cts)
KEY_global_route := $(call digest,flow/setup.tcl flow/checks.tcl flow/global_route.tcl \
  constraints/*.sdc) $(SETTINGS_global_route) threads=$(THREADS_global_route)
KEY_detail_route := $(call digest,flow/setup.tcl flow/checks.tcl flow/detail_route.tcl \
  constraints/*.sdc) $(SETTINGS_DIGEST) threads=$(THREADS_detail_route)
KEY_eco := $(call digest,flow/setup.tcl flow/checks.tcl flow/eco_extract.tcl flow/eco.tcl flow/eco_common.tcl \
  constraints/*.sdc) $(SETTINGS_DIGEST) threads=$(THREADS_eco)
KEY_eco_route := $(call digest,flow/setup.tcl flow/checks.tcl flow/eco_route.tcl flow/eco_common.tcl \
  constraints/*.sdc) $(SETTINGS_DIGEST) threads=$(THREADS_eco_route)
KEY_eco_fix := $(call digest,flow/setup.tcl flow/checks.tcl flow/eco_fix.tcl flow/eco_common.tcl \
  constraints/*.sdc) $(SETTINGS_DIGEST) threads=$(THREADS_eco_fix)
KEY_eco_vt := $(call digest,flow/setup.tcl flow/checks.tcl flow/eco_vt.tcl flow/eco_common.tcl \
  constraints/*.sdc) $(SETTINGS_DIGEST) threads=$(THREADS_eco_vt)
KEY_final := $(call digest,flow/setup.tcl flow/checks.tcl flow/final.tcl \
  constraints/*.sdc) $(SETTINGS_DIGEST) source=$(FINAL_SOURCE) threads=$(THREADS_final)

$(FLOW_BUILD)/%.key: FORCE
	@mkdir -p $(FLOW_BUILD)/logs $(FLOW_BUILD)/reports
	@echo '$(KEY_$*)' > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

.PHONY: FORCE
FORCE:

.PHONY: synth floorplan place-global place-repair place-resize place cts route-global \
  route eco eco-fix eco-vt final handoff signoff flow-ci early check-floorplan flow-check-tests

synth: $(FLOW_BUILD)/1_synth.v
floorplan: $(FLOW_BUILD)/2_floorplan.odb
place-global: $(FLOW_BUILD)/3_global_place.odb
place-repair: $(FLOW_BUILD)/3_repaired.odb
place-resize: $(FLOW_BUILD)/3_resized.odb
place: $(FLOW_BUILD)/3_place.odb
cts: $(FLOW_BUILD)/4_cts.odb
route-global: $(FLOW_BUILD)/5_global_route.odb
route: $(FLOW_BUILD)/5_route.odb
eco: $(FLOW_BUILD)/5_eco.odb
eco-fix: $(FLOW_BUILD)/5_eco_fix.odb
eco-vt: $(FLOW_BUILD)/5_eco_vt.odb
final: $(FLOW_BUILD)/6_final.gds

# Cells of the synthesized netlist, buffers and ties aside as the size check
# counts them
COUNT_CELLS := $$1 ~ /^[0-9]+$$/ && $$NF ~ /_ASAP7_75t_|^fakeram/ { \
    cells += $$1; \
    if ($$NF ~ /^(BUF|HB)/) buffers += $$1; \
    if ($$NF ~ /^TIE/) ties += $$1; \
    if ($$NF ~ /_SL$$/) slvt += $$1 } \
  END { if (!cells) { print "synth: no cells in the statistics"; exit 1 } \
    printf "synth: %d cells, %d buffers, %d ties, %d without buffers and ties, %.1f%% SLVT\n", \
      cells, buffers, ties, cells - buffers - ties, 100 * slvt / cells }

# Synthesis through the ORFS yosys scripts. The platform overwrites
# DONT_USE_CELLS, so it goes on the command line. The netlist is replaced only
# when its content changes, so an unchanged netlist redoes no later stage.
$(FLOW_BUILD)/1_synth.v: $(FLOW_BUILD)/synth.key
	$(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/synth.mk WORK_HOME=$(ORFS_BUILD) \
	  VERILOG_FILES="$(RTL)" MACROS="$(MACROS)" DONT_USE_CELLS="$(DONT_USE)" \
	  clean_synth $(ORFS_BUILD)/results/asap7/fru/base/1_2_yosys.v \
	  2>&1 | tee $(FLOW_BUILD)/logs/1_synth.log | grep -E "^(Chip area|Warning|ERROR)" || true
	test -s $(ORFS_BUILD)/results/asap7/fru/base/1_2_yosys.v
	cp $(ORFS_BUILD)/reports/asap7/fru/base/synth_stat.txt $(FLOW_BUILD)/reports/1_synth.stat.txt
	@awk '$(COUNT_CELLS)' $(FLOW_BUILD)/reports/1_synth.stat.txt
	cmp -s $(ORFS_BUILD)/results/asap7/fru/base/1_2_yosys.v $@ || \
	  cp $(ORFS_BUILD)/results/asap7/fru/base/1_2_yosys.v $@
	touch $@

$(FLOW_BUILD)/2_floorplan.odb: $(FLOW_BUILD)/1_synth.v $(FLOW_BUILD)/floorplan.key
	$(OPENROAD) $(call threads,floorplan) flow/floorplan.tcl > $(FLOW_BUILD)/logs/2_floorplan.log 2>&1 || $(call failed,2_floorplan)
	@grep -E "^(macro|pins|M7|scan|floorplan|Design area)" $(FLOW_BUILD)/logs/2_floorplan.log

$(FLOW_BUILD)/3_global_place.odb: $(FLOW_BUILD)/2_floorplan.odb $(FLOW_BUILD)/global_place.key
	$(OPENROAD) $(call threads,global_place) flow/global_place.tcl > $(FLOW_BUILD)/logs/3_global_place.log 2>&1 || $(call failed,3_global_place)
	@grep -E "^(scan|global_place|Design area)" $(FLOW_BUILD)/logs/3_global_place.log

$(FLOW_BUILD)/3_repaired.odb: $(FLOW_BUILD)/3_global_place.odb $(FLOW_BUILD)/repair_design.key
	$(OPENROAD) $(call threads,repair_design) flow/repair_design.tcl > $(FLOW_BUILD)/logs/3_repaired.log 2>&1 || $(call failed,3_repaired)
	@grep -E "^(repair_design|Design area|\[INFO RSZ)" $(FLOW_BUILD)/logs/3_repaired.log

$(FLOW_BUILD)/3_resized.odb: $(FLOW_BUILD)/3_repaired.odb $(FLOW_BUILD)/repair_timing.key
	$(OPENROAD) $(call threads,repair_timing) flow/repair_timing.tcl > $(FLOW_BUILD)/logs/3_resized.log 2>&1 || $(call failed,3_resized)
	@grep -E "^(repair_timing|Design area|\[INFO RSZ)" $(FLOW_BUILD)/logs/3_resized.log

$(FLOW_BUILD)/3_place.odb: $(FLOW_BUILD)/3_resized.odb $(FLOW_BUILD)/detail_place.key
	$(OPENROAD) $(call threads,detail_place) flow/detail_place.tcl > $(FLOW_BUILD)/logs/3_place.log 2>&1 || $(call failed,3_place)
	@grep -E "^(place|Design area)" $(FLOW_BUILD)/logs/3_place.log

$(FLOW_BUILD)/4_1_cts_tree.odb: $(FLOW_BUILD)/3_place.odb $(FLOW_BUILD)/cts.key
	$(OPENROAD) $(call threads,cts) flow/cts.tcl > $(FLOW_BUILD)/logs/4_1_cts_tree.log 2>&1 || $(call failed,4_1_cts_tree)
	@grep -E "^(cts|Design area)" $(FLOW_BUILD)/logs/4_1_cts_tree.log

$(FLOW_BUILD)/4_2_cts_setup.odb: $(FLOW_BUILD)/4_1_cts_tree.odb $(FLOW_BUILD)/cts_setup.key
	$(OPENROAD) $(call threads,cts) flow/cts_setup.tcl > $(FLOW_BUILD)/logs/4_2_cts_setup.log 2>&1 || $(call failed,4_2_cts_setup)
	@grep -E "^(cts|Design area)" $(FLOW_BUILD)/logs/4_2_cts_setup.log

$(FLOW_BUILD)/4_cts.odb: $(FLOW_BUILD)/4_2_cts_setup.odb $(FLOW_BUILD)/cts_hold.key
	$(OPENROAD) $(call threads,cts) flow/cts_hold.tcl > $(FLOW_BUILD)/logs/4_cts.log 2>&1 || $(call failed,4_cts)
	@grep -E "^(cts|Design area)" $(FLOW_BUILD)/logs/4_cts.log

$(FLOW_BUILD)/5_global_route.odb: $(FLOW_BUILD)/4_cts.odb $(FLOW_BUILD)/global_route.key
	$(OPENROAD) $(call threads,global_route) flow/global_route.tcl > $(FLOW_BUILD)/logs/5_global_route.log 2>&1 || $(call failed,5_global_route)
	@grep -E "^(global_route|Design area|\[INFO GRT-0096)" $(FLOW_BUILD)/logs/5_global_route.log

$(FLOW_BUILD)/5_route.odb: $(FLOW_BUILD)/5_global_route.odb $(FLOW_BUILD)/detail_route.key
	$(OPENROAD) $(call threads,detail_route) flow/detail_route.tcl > $(FLOW_BUILD)/logs/5_route.log 2>&1 || $(call failed,5_route)
	@grep -E "^(route|Design area)" $(FLOW_BUILD)/logs/5_route.log

$(FLOW_BUILD)/5_eco_placed.odb: $(FLOW_BUILD)/5_route.odb $(FLOW_BUILD)/eco.key
	$(OPENROAD) $(call threads,eco) flow/eco_extract.tcl > $(FLOW_BUILD)/logs/5_eco_extract.log 2>&1 || $(call failed,5_eco_extract)
	$(OPENROAD) $(call threads,eco) flow/eco.tcl > $(FLOW_BUILD)/logs/5_eco_placed.log 2>&1 || $(call failed,5_eco_placed)
	@grep -E "^(eco|Design area)" $(FLOW_BUILD)/logs/5_eco_placed.log

$(FLOW_BUILD)/5_eco.odb: $(FLOW_BUILD)/5_eco_placed.odb $(FLOW_BUILD)/eco_route.key
	$(OPENROAD) $(call threads,eco_route) flow/eco_route.tcl > $(FLOW_BUILD)/logs/5_eco.log 2>&1 || $(call failed,5_eco)
	@grep -E "^(eco|Design area)" $(FLOW_BUILD)/logs/5_eco.log

$(FLOW_BUILD)/5_eco_fix.odb: $(FLOW_BUILD)/5_eco.odb $(FLOW_BUILD)/eco_fix.key
	$(OPENROAD) $(call threads,eco_fix) flow/eco_fix.tcl > $(FLOW_BUILD)/logs/5_eco_fix.log 2>&1 || $(call failed,5_eco_fix)
	@grep -E "^(fix|Design area)" $(FLOW_BUILD)/logs/5_eco_fix.log

$(FLOW_BUILD)/5_eco_vt.odb: $(FLOW_BUILD)/5_eco_fix.odb $(FLOW_BUILD)/eco_vt.key
	$(OPENROAD) $(call threads,eco_vt) flow/eco_vt.tcl > $(FLOW_BUILD)/logs/5_eco_vt.log 2>&1 || $(call failed,5_eco_vt)
	@grep -E "^(vt|Design area)" $(FLOW_BUILD)/logs/5_eco_vt.log

$(FLOW_BUILD)/6_final.odb: $(FLOW_BUILD)/$(FINAL_SOURCE).odb $(FLOW_BUILD)/final.key
	$(OPENROAD) $(call threads,final) flow/final.tcl > $(FLOW_BUILD)/logs/6_final.log 2>&1 || $(call failed,6_final)
	@grep -E "^(final|Design area)" $(FLOW_BUILD)/logs/6_final.log

# Stream-out of the final DEF with the kit's cell layouts. The KLayout
# technology names its LEFs relative to the DEF's folder, so it is written
# there; from anywhere else the GDS loses its vias with only a warning. The
# fakeram macros have no layout in the kit and stay empty.
KIT_TAGS := $(patsubst %VT,%,$(VT_FLAVOURS))
KIT_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach tag,$(KIT_TAGS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef) \
  $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
KIT_GDS := $(foreach tag,$(KIT_TAGS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(tag)_220121a.gds)
GDS_LOST := ^Warning: (Cannot determine routing layers|Macro not found in LEF|Invalid via name)

$(FLOW_BUILD)/6_final.gds: $(FLOW_BUILD)/6_final.odb
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(FLOW_BUILD)/klayout.lyt --reference-dir $(FLOW_BUILD) --lef-files $(KIT_LEFS)
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=fru -rd in_def=$(FLOW_BUILD)/6_final.def \
	  -rd tech_file=$(FLOW_BUILD)/klayout.lyt -rd layer_map= -rd seal_file= -rd in_files="$(KIT_GDS)" \
	  -rd out_file=$@ -r $(FLOW_HOME)/util/def2stream.py > $(FLOW_BUILD)/logs/6_gds.log 2>&1 || \
	  { grep -E 'ERROR' $(FLOW_BUILD)/logs/6_gds.log | head; exit 1; }
	@if grep -E "$(GDS_LOST)" $(FLOW_BUILD)/logs/6_gds.log | head -5 | grep .; then rm -f $@; exit 1; fi
	@echo "final: wrote $@ ($$(du -h $@ | cut -f1))"

# Hand-off views for the chip: GDS, abstract LEF, Liberty per corner,
# netlist, SPEF per corner, SDC per mode and the pin order. Each Liberty view
# is written in a session that loads its corner alone. The kit has one set of
# extraction rules, so every SPEF file holds the one extraction.
# FINAL_GIVEN=1 takes the final files already in FLOW_BUILD as they are and
# runs no stage, for the views of a database that was built elsewhere.
HANDOFF_BUILD := build/handoff
export HANDOFF_BUILD
VIEW_CORNERS := slow typical fast
VIEW_MODES := func shift
MODE_SDC ?= constraints/fru_%.sdc
FINAL_FILES := $(addprefix $(FLOW_BUILD)/6_final.,odb gds v spef)

handoff: $(if $(filter 1,$(FINAL_GIVEN)),,$(FLOW_BUILD)/6_final.gds)
	@for file in $(FINAL_FILES); do test -s $$file || { echo "handoff: no $$file"; exit 1; }; done
	@mkdir -p $(HANDOFF_BUILD) $(FLOW_BUILD)/logs
	$(OPENROAD) $(call threads,views) flow/abstract.tcl > $(FLOW_BUILD)/logs/handoff_lef.log 2>&1 || $(call failed,handoff_lef)
	@grep '^abstract:' $(FLOW_BUILD)/logs/handoff_lef.log
	$(OPENROAD) $(call threads,views) scripts/pin_order.tcl > $(FLOW_BUILD)/logs/handoff_pins.log 2>&1 || $(call failed,handoff_pins)
	@grep '^pin_order:' $(FLOW_BUILD)/logs/handoff_pins.log
	for corner in $(VIEW_CORNERS); do \
	  VIEW_CORNER=$$corner VIEW_SDC=$(subst %,func,$(MODE_SDC)) $(OPENROAD) $(call threads,views) flow/timing_model.tcl \
	    > $(FLOW_BUILD)/logs/handoff_lib_$$corner.log 2>&1 || $(call failed,handoff_lib_$$corner); \
	  grep '^views:' $(FLOW_BUILD)/logs/handoff_lib_$$corner.log; \
	done
	for mode in $(VIEW_MODES); do \
	  for corner in $(VIEW_CORNERS); do \
	    VIEW_CORNER=$$corner VIEW_MODE=$$mode VIEW_SDC=$(subst %,$$mode,$(MODE_SDC)) $(OPENROAD) $(call threads,views) flow/clock_arrivals.tcl \
	      > $(FLOW_BUILD)/logs/handoff_arrivals_$${mode}_$$corner.log 2>&1 || $(call failed,handoff_arrivals_$${mode}_$$corner); \
	    grep '^views:' $(FLOW_BUILD)/logs/handoff_arrivals_$${mode}_$$corner.log; \
	  done; \
	  VIEW_CORNER=slow VIEW_CORNERS="$(VIEW_CORNERS)" VIEW_MODE=$$mode VIEW_SDC=$(subst %,$$mode,$(MODE_SDC)) \
	    $(OPENROAD) $(call threads,views) flow/write_constraints.tcl > $(FLOW_BUILD)/logs/handoff_sdc_$$mode.log 2>&1 || $(call failed,handoff_sdc_$$mode); \
	  grep '^views:' $(FLOW_BUILD)/logs/handoff_sdc_$$mode.log; \
	done
	cp $(FLOW_BUILD)/6_final.gds $(HANDOFF_BUILD)/fru.gds
	cp $(FLOW_BUILD)/6_final.v $(HANDOFF_BUILD)/fru.v
	for corner in $(VIEW_CORNERS); do cp $(FLOW_BUILD)/6_final.spef $(HANDOFF_BUILD)/fru_$$corner.spef; done
	@ls -l $(HANDOFF_BUILD)

# The README's picture of the final database: macros, logic and the M7 bands
.PHONY: picture
picture:
	$(PYTHON_EXE) scripts/layout_picture.py $(FLOW_BUILD)/6_final.odb doc/layout.png

# Whether another build folder holds the same databases as this one, dates
# in the SPEF and GDS aside: make rebuild-compare REBUILD_OTHER=FOLDER/flow
.PHONY: rebuild-compare
rebuild-compare:
	@test -n "$(REBUILD_OTHER)" || { echo "rebuild-compare: set REBUILD_OTHER"; exit 1; }
	$(PYTHON_EXE) scripts/rebuild_compare.py $(FLOW_BUILD) $(REBUILD_OTHER)

# Each view read back once in fresh sessions, as the chip reads it, against
# the plan, the other views and the final database; fails on any difference.
# The demo must fail on an abstract with a pin moved, a band obstructed and a
# supply stripe moved, and on SDC views referred to registers at the ends of
# the tree.
.PHONY: handoff-check handoff-check-demo
handoff-check:
	VIEW_CORNERS="$(VIEW_CORNERS)" scripts/handoff_check

handoff-check-demo:
	VIEW_CORNERS="$(VIEW_CORNERS)" scripts/handoff_check --demo

# Floorplan and scan targets on a placed database
CHECK_DB ?= $(FLOW_BUILD)/3_global_place.odb
check-floorplan: $(CHECK_DB)
	scripts/check_floorplan $(CHECK_DB)

# Each flow check is shown to fail on a deliberately broken input
flow-check-tests:
	tests/flow/run

# Sign-off's early checks on a placed database
EARLY_DB ?= $(FLOW_BUILD)/3_place.odb
early: $(EARLY_DB)
	signoff run $(SIGNOFF_CONFIG) --early $(EARLY_DB)

# What CI runs for the flow: synthesis through global placement (without its
# timing-driven passes, which take half an hour), then side by side the flow's
# own checks, the early sign-off checks and the floorplan targets
flow-ci: export GPL_TIMING_DRIVEN = 0
flow-ci:
	$(MAKE) place-global
	$(MAKE) --jobs 3 --output-sync=target flow-check-tests early check-floorplan \
	  EARLY_DB=$(FLOW_BUILD)/3_global_place.odb CHECK_DB=$(FLOW_BUILD)/3_global_place.odb

# An OpenROAD script of one's own with the flow's settings, for looking into a stage
.PHONY: flow-script
flow-script:
	$(OPENROAD) -threads $(NUM_CORES) $(SCRIPT)

# The project's own checks of the targets that the sign-off command doesn't measure
FINAL_LEF := $(HANDOFF_BUILD)/fru.lef
include scripts/signoff.mk

# Sign-off from a clean checkout: every stage to the final GDS, then the
# sign-off command over both modes with the release bars, and beside it the
# hand-off views, their read-back, the project's own checks, the scan shift
# simulation and the reset and latency checks. Every step runs whatever the
# ones before gave, and the target fails at the end if any failed. Only
# SIGNOFF PASS counts for the command. The command compares a release run's
# figures with runs/signoff.csv and writes that record only in a run of its
# own: after a change that moves the figures, run
# make signoff SIGNOFF_FLAGS=--record, commit the record, then run the
# release bars. build/signoff-logs keeps each step's log and a line with
# its start, end and peak memory. It takes hours and CI never calls it.
SIGNOFF_LOGS := build/signoff-logs
SIGNOFF_FLAGS ?= --release
signoff:
	SIGNOFF_LOGS=$(SIGNOFF_LOGS) SIGNOFF_CONFIG=$(SIGNOFF_CONFIG) SIGNOFF_FLAGS="$(SIGNOFF_FLAGS)" \
	  MAKE="$(MAKE)" scripts/make_signoff

# ----------------------------------------------------------------------------
# Top-level testbench
# ----------------------------------------------------------------------------

BENCH_BUILD := build/bench
BENCH_RTL := rtl/fru_pkg.sv $(filter-out rtl/fru_pkg.sv,$(sort $(wildcard rtl/*.sv)))
# The sign-off bench takes at most twelve runs, so some runs hold several
# tests, which run one after another from both resets (design.json has the
# same list)
BENCH_RUNS := workload ordered,overlap invalid,collision,urgentpass timeout exhaust \
  reset_core,reset_axil,reset_both train,outoforder,longlists,longmisses registers,descriptors \
  admission,passthrough,padding,padding_pops line_rate completions,freelists,singleruns,cutruns \
  signatures,interleaved,searches,sharedsig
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
	@rm -rf $(BENCH_BUILD)/cases; mkdir -p $(BENCH_BUILD)/cases
	python3 tests/gen/gen_cases.py --out $(BENCH_BUILD)/cases > /dev/null
	diff -rq tests/cases $(BENCH_BUILD)/cases

bench-model:
	python3 -m unittest discover -s model -t model -v

# ----------------------------------------------------------------------------
# Four-state reset check
# ----------------------------------------------------------------------------

.PHONY: reset-check reset-check-demo reset-check-netlist reset-check-netlist-demo registers-test

# Icarus from an all-X start: no control output unknown after both resets
reset-check:
	tests/reset/run

# The same check on a register block whose s_axil_rvalid has no reset must fail
reset-check-demo:
	tests/reset/run --demo

# The same check on the final netlist that the scan shift simulation wrote
reset-check-netlist:
	tests/reset/run --netlist build/scan/netlist.v

# The same check on a copy of the final netlist whose read response valid
# flop keeps its unknown start value must fail
reset-check-netlist-demo:
	tests/reset/run --netlist-demo

registers-test:
	tests/unit/registers/run.sh

# Proofs that the surviving mutants change no output, each with its bad input
.PHONY: formal
formal:
	tests/formal/run

# ----------------------------------------------------------------------------
# Continuous integration: the README's test command
# ----------------------------------------------------------------------------

.PHONY: ci ci-function ci-own

# Bench and mutants through the sign-off command; failures stand in signoff/pending
ci-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/ci-function -j $(NUM_CORES)

# Our own short checks, each with the bad input it must reject
ci-own:
	tests/rebuild/run
	$(MAKE) bench-model
	$(MAKE) bench-cases-check
	tests/latency/gather_latency.sh
	tests/latency/gather_latency.sh broken; test $$? -eq 1
	tests/latency/gather_latency.sh unmeasured; test $$? -eq 1
	tests/latency/level_step.sh
	tests/latency/level_step.sh broken; test $$? -eq 1

# The three parts run side by side on shares of NUM_CORES: a third for the
# flow, one for the own checks and the rest for the sign-off groups. The own
# checks' Verilator builds take more than one core, but only in the first
# minutes, while synthesis holds one core of the flow's share. The parts write
# separate folders under build/ (signoff/ci-function; bench, gather and
# insert; flow and signoff/fru.early). Each part's log is printed whole when
# it ends.
CI_LOGS := build/ci
ci:
	@rm -rf $(CI_LOGS); mkdir -p $(CI_LOGS); \
	flow_cores=$$(( $(NUM_CORES) / 3 > 1 ? $(NUM_CORES) / 3 : 1 )); \
	function_cores=$$(( $(NUM_CORES) - flow_cores - 1 > 1 ? $(NUM_CORES) - flow_cores - 1 : 1 )); \
	part() { \
	  local name=$$1 start=$$SECONDS status=0; shift; \
	  echo "ci: $$name started: $$*"; \
	  "$$@" > $(CI_LOGS)/$$name.log 2>&1 || status=$$?; \
	  echo "$$status $$(( SECONDS - start ))" > $(CI_LOGS)/$$name.result; \
	  { flock 9; echo; echo "==== ci: $$name ended with status $$status after $$(( SECONDS - start )) s"; \
	    cat $(CI_LOGS)/$$name.log; } 9> $(CI_LOGS)/print.lock; \
	}; \
	part ci-function $(MAKE) ci-function NUM_CORES=$$function_cores & \
	part ci-own $(MAKE) ci-own & \
	part flow-ci $(MAKE) flow-ci NUM_CORES=$$flow_cores & \
	wait; \
	echo; failed=""; \
	for name in ci-function ci-own flow-ci; do \
	  read status seconds < $(CI_LOGS)/$$name.result || status=missing; \
	  if [ "$$status" = 0 ]; then result=pass; else result=FAIL; failed="$$failed $$name"; fi; \
	  printf 'ci: %-12s %-4s %5s s  %s\n' $$name $$result "$$seconds" $(CI_LOGS)/$$name.log; \
	done; \
	echo "ci: $$SECONDS s in all"; \
	if [ -n "$$failed" ]; then echo "ci: failed:$$failed"; exit 1; fi; \
	echo "ci: every part passed"

# Own sign-off checks, for the targets that the sign-off command doesn't measure

CHECKS_BUILD ?= build/checks
FLOORPLAN_DB ?= $(FLOW_BUILD)/2_floorplan.odb
CTS_DB ?= $(FLOW_BUILD)/4_cts.odb
FINAL_DB ?= $(FLOW_BUILD)/6_final.odb
FINAL_LEF ?= $(FLOW_BUILD)/6_final.lef
CLOCK_TREE_SDC ?= constraints/fru_func.sdc

# A check that hangs fails like one that misses
CHECK_RUN = timeout $(2) openroad -exit -no_splash -no_init -threads $(NUM_CORES) scripts/$(1).tcl

UTILIZATION_CHECK = CHECK_DB=$(FLOORPLAN_DB) CHECK_REPORT=$(CHECKS_BUILD)/utilization.txt \
  $(call CHECK_RUN,check_utilization,600)
SLVT_CHECK = CHECK_DB=$(FINAL_DB) CHECK_REPORT=$(CHECKS_BUILD)/vt_share.txt \
  $(call CHECK_RUN,check_vt_share,600)
M7_CHECK = CHECK_DB=$(FINAL_DB) CHECK_REPORT=$(CHECKS_BUILD)/m7_tracks.txt \
  $(call CHECK_RUN,check_m7_tracks,1800)
M7_LEF_CHECK = CHECK_DB=$(FINAL_DB) CHECK_LEF=$(FINAL_LEF) CHECK_REPORT=$(CHECKS_BUILD)/m7_lef.txt \
  $(call CHECK_RUN,check_m7_lef,1800)

# Chain balance is one of the floorplan and scan targets that check_floorplan
# traces, so it runs whole on the final layout
SCAN_CHECK = mkdir -p $(CHECKS_BUILD) && \
  timeout 1800 scripts/check_floorplan $(FINAL_DB) | tee $(CHECKS_BUILD)/floorplan.txt

# The clock-tree check loads the kit through flow/setup.tcl and times the
# functional mode
CLOCK_TREE_CHECK = CHECK_DB=$(CTS_DB) FLOW_SDC=$(CLOCK_TREE_SDC) CHECK_REPORT=$(CHECKS_BUILD)/clock_tree.txt \
  $(call CHECK_RUN,check_clock_tree,3600)

.PHONY: signoff-own check-utilization check-slvt check-scan check-m7 check-m7-lef \
  check-clock-tree signoff-own-tests

check-utilization:
	$(UTILIZATION_CHECK)

check-slvt:
	$(SLVT_CHECK)

check-scan:
	$(SCAN_CHECK)

check-m7:
	$(M7_CHECK)

check-m7-lef:
	$(M7_LEF_CHECK)

check-clock-tree:
	$(CLOCK_TREE_CHECK)

# Every check runs, and the target fails when any of them does
signoff-own:
	status=0; \
	{ $(UTILIZATION_CHECK); } || status=1; \
	{ $(SLVT_CHECK); } || status=1; \
	{ $(SCAN_CHECK); } || status=1; \
	{ $(M7_CHECK); } || status=1; \
	{ $(M7_LEF_CHECK); } || status=1; \
	{ $(CLOCK_TREE_CHECK); } || status=1; \
	exit $$status

# Each check shown to pass on a good input and to stop on a bad one
signoff-own-tests:
	tests/scripts/run

# Synthesis settings for the ORFS yosys scripts

export DESIGN_NAME = fru
export DESIGN_NICKNAME = fru
export PLATFORM = asap7

export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = constraints/fru_flow.sdc

# Macros as black boxes with their slow views
export ADDITIONAL_LEFS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

# Map for delay at the slow corner, with all three threshold flavours. LVT comes
# first, so flops, ties and clock buffers are LVT.
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc
export SYNTH_SCRIPT = flow/synth.tcl

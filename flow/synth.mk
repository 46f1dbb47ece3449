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
# No FSM extraction. Yosys recoded seven state registers to one-hot under
# their RTL names (a lane's state[3:0] became state[9:0]), so the check
# against the RTL paired one-hot bits with binary ones.
export SYNTH_ARGS = -noabc -nofsm
export SYNTH_SCRIPT = flow/synth.tcl

PROJECT_DIR := $(realpath $(dir $(lastword $(MAKEFILE_LIST)))..)

# DESIGN
export PLATFORM = asap7
export DESIGN_NAME = rdoq
export DESIGN_NICKNAME = rdoq
export VERILOG_FILES := $(addprefix $(PROJECT_DIR)/,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(PROJECT_DIR)/design.json))
export SDC_FILE = $(PROJECT_DIR)/constraints/rdoq.sdc
export SYNTH_HDL_FRONTEND = slang

# MACROS
SRAMS = fakeram_256x128 fakeram_256x64 fakeram7_128x64
export ADDITIONAL_LEFS = $(foreach ram,$(SRAMS),$(FLOW_HOME)/platforms/asap7/lef/$(ram).lef)
export ADDITIONAL_LIBS = $(foreach ram,$(SRAMS),$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(ram).lib)

# LIBRARIES
# The first flavour gives the flops and the tie and hold cells.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC

# SYNTHESIS
# Adders are mapped by ABC for speed rather than to the stock FAx1 and HAxp5
# cells, and synth's own ABC pass is skipped ahead of the flow's.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 1000

# Every unit is kept as a module so that cells can be counted per unit. The
# netlist is flattened after mapping.
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_SCRIPT = $(PROJECT_DIR)/flow/synth.tcl

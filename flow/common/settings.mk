# Shared flow settings

export PROJECT_ROOT := $(realpath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export PLATFORM = asap7

# Cell flavours
# The first flavour gives the flops, ties, taps and clock buffers.
export ASAP7_USE_VT = LVT RVT SLVT

# Synthesis
export CORNER = WC
export SYNTH_HDL_FRONTEND = slang
# Flatten before mapping so that constants cross module boundaries. Kept modules left whole
# decoders behind tied inputs, such as the fixed low index bit of lane 0.
export SYNTH_HIERARCHICAL = 0
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export ABC_CLOCK_PERIOD_IN_PS = 893

# Timing corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(LEVEL_SLOW_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(LEVEL_FAST_LIB_FILES)

# Scan
export SCAN_SWAP_TCL = $(PROJECT_ROOT)/flow/common/scan_swap.tcl

# Placement
export POST_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/flow/common/connect_supplies.tcl
export POST_DETAIL_PLACE_TCL = $(PROJECT_ROOT)/flow/common/connect_supplies.tcl

# Repair margins
export SETUP_SLACK_MARGIN = 0
export HOLD_SLACK_MARGIN = 10
export TNS_END_PERCENT = 100

# Clock tree
export PRE_CTS_TCL = $(PROJECT_ROOT)/flow/common/pre_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PROJECT_ROOT)/flow/common/post_cts.tcl

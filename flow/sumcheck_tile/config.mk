# Sumcheck tile

include $(dir $(lastword $(MAKEFILE_LIST)))../common/settings.mk

export DESIGN_NAME = sumcheck_tile
export DESIGN_NICKNAME = sumcheck_tile
export LEVEL_DIR = $(PROJECT_ROOT)/flow/sumcheck_tile

# Sources and constraints
export VERILOG_FILES = $(PROJECT_ROOT)/rtl/common/sumcheck_pkg.sv \
                       $(PROJECT_ROOT)/rtl/lib/clock_gate.sv \
                       $(sort $(wildcard $(PROJECT_ROOT)/rtl/tile/*.sv))
export SDC_FILE = $(PROJECT_ROOT)/constraints/sumcheck_tile_func.sdc
export LEVEL_SDC_FILE = $(SDC_FILE)

# Floorplan
export OUTLINE_UTILIZATION = 58
export OUTLINE_ASPECT_RATIO = 1.6
export OUTLINE_MARGIN = 1.08
export PRE_FLOORPLAN_TCL = $(LEVEL_DIR)/floorplan.tcl
export IO_CONSTRAINTS = $(LEVEL_DIR)/pins.tcl
export PDN_TCL = $(LEVEL_DIR)/pdn.tcl

# Placement
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export PLACE_DENSITY_LB_ADDON = 0.20
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1

# Clock tree
export MIN_CLK_ROUTING_LAYER = M4
export CTS_BUF_LIST = BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L

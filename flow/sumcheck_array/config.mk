# Sumcheck array

include $(dir $(lastword $(MAKEFILE_LIST)))../common/settings.mk

export DESIGN_NAME = sumcheck_array
export DESIGN_NICKNAME = sumcheck_array
export LEVEL_DIR = $(PROJECT_ROOT)/flow/sumcheck_array

# Sources and constraints
export VERILOG_FILES = $(PROJECT_ROOT)/rtl/common/sumcheck_pkg.sv \
                       $(sort $(wildcard $(PROJECT_ROOT)/rtl/lib/*.sv)) \
                       $(sort $(wildcard $(PROJECT_ROOT)/rtl/top/*.sv))
export SDC_FILE = $(LEVEL_DIR)/flow.sdc
export LEVEL_SDC_FILE = $(SDC_FILE)

# Tile and SRAM views
ARRAY_TILE_VIEWS ?= $(PROJECT_ROOT)/build/sumcheck_tile/views
export ARRAY_TILE_LEF ?= $(ARRAY_TILE_VIEWS)/sumcheck_tile.lef
export ARRAY_TILE_SLOW_LIB ?= $(ARRAY_TILE_VIEWS)/sumcheck_tile_slow.lib
export ARRAY_TILE_FAST_LIB ?= $(ARRAY_TILE_VIEWS)/sumcheck_tile_fast.lib
ARRAY_SRAM_LIB = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

export ADDITIONAL_LEFS = $(ARRAY_TILE_LEF) $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(ARRAY_TILE_SLOW_LIB) $(ARRAY_SRAM_LIB)
export LEVEL_SLOW_LIB_FILES = $(ARRAY_TILE_SLOW_LIB) $(ARRAY_SRAM_LIB)
export LEVEL_FAST_LIB_FILES = $(ARRAY_TILE_FAST_LIB) $(ARRAY_SRAM_LIB)

# Floorplan
export ARRAY_TILE_MASTER = sumcheck_tile
export ARRAY_SRAM_MASTER = fakeram_256x128
export ARRAY_TILE_CHANNEL = 8
export ARRAY_BANK_CHANNEL = 25
export ARRAY_FLANK = 16.5
export ARRAY_STRIP = 20
export ARRAY_TILE_GAP = 10
export ARRAY_CORE_MARGIN = 1.08
export ARRAY_MIN_ROW = 14
export ARRAY_PIN_LAYER = M5
export ARRAY_PIN_PITCH = 0.288

# Take DIE_AREA and CORE_AREA from die_area.tcl, run on the synthesized netlist
ARRAY_DIE_AREA_MK ?= $(WORK_HOME)/die_area.mk
export ARRAY_DIE_AREA_MK
-include $(ARRAY_DIE_AREA_MK)

export PRE_FLOORPLAN_TCL = $(LEVEL_DIR)/floorplan.tcl
export IO_CONSTRAINTS = $(LEVEL_DIR)/io_place.tcl
export MACRO_PLACEMENT_TCL = $(LEVEL_DIR)/macro_place.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export TAPCELL_TCL = $(LEVEL_DIR)/tapcell.tcl
export PDN_TCL = $(LEVEL_DIR)/pdn.tcl

# Clock tree
export PRE_CTS_TCL = $(LEVEL_DIR)/pre_cts.tcl
export POST_CTS_TCL = $(LEVEL_DIR)/post_cts.tcl
export MIN_CLK_ROUTING_LAYER = M4
# BUFx12f only: a BUFx8 branch drove 13 leaves 50 to 80 um away with a 240 ps edge
export CTS_BUF_LIST = BUFx12f_ASAP7_75t_L
# The clock spines and their settings are in pre_cts.tcl and post_cts.tcl, so that a change
# to them reruns the clock tree stage only

# Repair margins, which the top's sign-off margins of a few ps called for
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN = 15
export SLEW_MARGIN = 20
export CAP_MARGIN = 10

# Routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Wire parasitics of placement, repair and global route, fitted to the tile's extraction.
# The final stage returns to the kit's figures (layer_rc.tcl).
export LAYER_PARASITICS_FILE = $(LEVEL_DIR)/wire_rc.tcl

# GDS: the tile's own, from its ECO variant, and none for the fakeram, whose kit has no layout
export ADDITIONAL_GDS = $(PROJECT_ROOT)/build/sumcheck_tile/results/asap7/sumcheck_tile/eco/6_final.gds
export GDS_ALLOW_EMPTY = fakeram_256x128

# Reports
export PRE_FINAL_REPORT_TCL = $(LEVEL_DIR)/layer_rc.tcl

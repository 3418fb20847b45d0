# ----------------------------------------------------------------------------
# config.mk  Layout settings of the top
# ----------------------------------------------------------------------------

export DESIGN_NAME     = dem_top
export DESIGN_NICKNAME = dem_top
export PLATFORM        = asap7

PROJECT_DIR         ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../..)
export TOP_FLOW_DIR  = $(PROJECT_DIR)/flow/dem_top

# ============================================================================
# Inputs
# ============================================================================
include $(PROJECT_DIR)/flow/dem_top/sources.mk
export VERILOG_FILES       = $(addprefix $(PROJECT_DIR)/,$(RTL_FILES))
export SYNTH_NETLIST_FILES = $(WORK_HOME)/synth/dem_top.v
export SDC_FILE            = $(FLOW_SDC)

# Tile views come from the tile's own build, the SRAM from the platform.
TILE_VIEWS            ?= $(PROJECT_DIR)/build/dem_tile/views
export TILE_LEF       ?= $(TILE_VIEWS)/dem_tile.lef
export TILE_LIB       ?= $(TILE_VIEWS)/dem_tile_slow.lib
SRAM_LEF               = $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
SRAM_LIB               = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib
export ADDITIONAL_LEFS = $(SRAM_LEF) $(TILE_LEF)
export ADDITIONAL_LIBS = $(SRAM_LIB) $(TILE_LIB)
export ADDITIONAL_GDS  = $(wildcard $(TILE_VIEWS)/dem_tile.gds)

# ============================================================================
# Synthesis
# ============================================================================
# LVT first: flops, clock buffers, taps and fillers come from the first Vt.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER       = WC

# ============================================================================
# Floorplan
# ============================================================================
export PRE_FLOORPLAN_TCL = $(TOP_FLOW_DIR)/die.tcl
export FOOTPRINT_TCL     = $(TOP_FLOW_DIR)/floorplan.tcl

# 30 rows of 0.27 um per channel, 20 sites of 0.054 um per halo
export TOP_CHANNEL          = 8.1
export TOP_MACRO_HALO       = 1.08
export TOP_CORE_MARGIN      = 1.08
export TOP_ENGINE_WIDTH     = 8.64
export TOP_EAST_LEAST       = 4.32
export TOP_WEST_UTILIZATION = 0.50
export TOP_EAST_UTILIZATION = 0.50

export MACRO_ROWS_HALO_X = $(TOP_MACRO_HALO)
export MACRO_ROWS_HALO_Y = $(TOP_MACRO_HALO)
export TAPCELL_TCL       = $(TOP_FLOW_DIR)/tapcell.tcl
export TOP_PIN_LAYER_H   = M4
export TOP_PIN_LAYER_V   = M5

# ============================================================================
# Power grid
# ============================================================================
export PDN_TCL      = $(TOP_FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(TOP_FLOW_DIR)/bumps.tcl
export TOP_BUMP_PITCH = 50.0
export TOP_BUMP_PAD   = 16.0

# ============================================================================
# Placement
# ============================================================================
export PLACE_DENSITY         = 0.55
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW_DIR)/post_global_place.tcl
export POST_DETAIL_PLACE_TCL = $(TOP_FLOW_DIR)/post_detail_place.tcl
export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M7

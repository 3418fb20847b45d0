# ----------------------------------------------------------------------------
# config.mk  Flow settings of the tile
# ----------------------------------------------------------------------------

export DESIGN_NAME         = dem_tile
export DESIGN_NICKNAME     = dem_tile
export PLATFORM            = asap7

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
include $(PROJECT_DIR)/flow/dem_tile/sources.mk
export VERILOG_FILES       = $(addprefix $(PROJECT_DIR)/,$(RTL_FILES))
export SYNTH_NETLIST_FILES = $(WORK_HOME)/synth/dem_tile.v
export SDC_FILE            = $(FLOW_SDC)

# ----------------------------------------------------------------------------
# Libraries and corner
# ----------------------------------------------------------------------------
# LVT first: flops, clock buffers, taps and fillers come from the first Vt.
export ASAP7_USE_VT        = LVT RVT SLVT
export CORNER              = WC

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# TILE_ASPECT is height over width. The margin of four rows between core and
# die leaves room for the pins and their buffers.
export TILE_UTILIZATION    = 0.54
export TILE_ASPECT         = 0.5
export TILE_MARGIN         = 1.08
export PRE_FLOORPLAN_TCL   = $(PROJECT_DIR)/flow/dem_tile/floorplan.tcl
export POST_FLOORPLAN_TCL  = $(PROJECT_DIR)/flow/dem_tile/post_floorplan.tcl
export IO_CONSTRAINTS      = $(PROJECT_DIR)/flow/dem_tile/pins.tcl
export IO_PLACER_H         = M4
export IO_PLACER_V         = M5
export MIN_ROUTING_LAYER   = M2
export MAX_ROUTING_LAYER   = M6
export TAPCELL_TCL         = $(PROJECT_DIR)/flow/dem_tile/tapcell.tcl
export PDN_TCL             = $(PROJECT_DIR)/flow/dem_tile/pdn.tcl

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
export PLACE_DENSITY         = 0.62
export GPL_TIMING_DRIVEN     = 1
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/dem_tile/post_global_place.tcl
export POST_DETAIL_PLACE_TCL = $(PROJECT_DIR)/flow/dem_tile/post_detail_place.tcl

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
# Every tile chain ends in a lockup latch, where it leaves the tile's tree.
export SCAN_ENABLE_PORT      = scan_en
export SCAN_CHAINS           = 18
export SCAN_MAX_LENGTH       = 256
export SCAN_END_LOCKUP       = 1
export SCAN_CHAIN_FILE       = $(RESULTS_DIR)/dem_tile.chains

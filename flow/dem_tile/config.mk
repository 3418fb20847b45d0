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
export CORNERS             = slow fast
export SLOW_LIB_FILES      = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES      = $(BC_NLDM_LIB_FILES)

# Clock wires are priced at M5, where the tree is routed, instead of the
# platform's 51 ohm/um average.
export LAYER_PARASITICS_FILE = $(PROJECT_DIR)/flow/common/asap7_rc.tcl

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# The outline is fixed at RTL freeze: 54% of a 1:2 core for the scan
# netlist, with a margin of four rows between core and die for the pins and
# their buffers. The floorplan check refuses any other.
export DIE_AREA            = 0 0 114.156 58.320
export CORE_AREA           = 1.08 1.08 113.076 57.240
export PRE_FLOORPLAN_TCL   = $(PROJECT_DIR)/flow/dem_tile/floorplan.tcl
export POST_FLOORPLAN_TCL  = $(PROJECT_DIR)/flow/dem_tile/post_floorplan.tcl
export IO_CONSTRAINTS      = $(PROJECT_DIR)/flow/dem_tile/pins.tcl
export IO_PLACER_H         = M4
export IO_PLACER_V         = M5
export MIN_ROUTING_LAYER   = M2
export MAX_ROUTING_LAYER   = M6
export TAPCELL_TCL         = $(PROJECT_DIR)/flow/dem_tile/tapcell.tcl
export PDN_TCL             = $(PROJECT_DIR)/flow/dem_tile/pdn.tcl

# Cells in the M6 band draw their current over M5 alone, from the straps at
# the band's edges. At a 5.4 um pitch the workload dropped 1.02% there, at
# 2.7 um 0.48% and at 1.8 um 0.38%, against the tile's 0.5%. The sel_data
# port buffers sized for 27 fF raised it to 0.59% at the east edge of the
# band (commit 2f1e9a4), so the straps are 0.312 um wide, one of the widths
# that the M5 rules allow, in place of 0.12 um.
export TILE_M5_PITCH       = 1.8
export TILE_M5_WIDTH       = 0.312

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
export PLACE_DENSITY         = 0.62
export GPL_TIMING_DRIVEN     = 1
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/dem_tile/post_global_place.tcl
export POST_DETAIL_PLACE_TCL = $(PROJECT_DIR)/flow/dem_tile/post_detail_place.tcl

# Spare groups on a grid of 8 by 4 over the core, 14.0 um apart. A spare
# flop takes the clock of the nearest register within the reach.
export SPARE_COLUMNS         = 8
export SPARE_ROWS            = 4
export SPARE_CLOCK_REACH     = 20

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
# Every tile chain ends in a lockup latch, where it leaves the tile's tree.
# The chain count is the package's TILE_SCAN_CHAINS, the width of scan_in.
export SCAN_ENABLE_PORT      = scan_en
export SCAN_CHAINS           = $(shell sed -n 's/.*TILE_SCAN_CHAINS *= *\([0-9]*\).*/\1/p' \
                                 $(PROJECT_DIR)/rtl/dem_pkg.sv)
export SCAN_MAX_LENGTH       = 256
export SCAN_END_LOCKUP       = 1
export SCAN_CHAIN_FILE       = $(RESULTS_DIR)/dem_tile.chains

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# Timing is repaired in POST_CTS_TCL, once the SDC has been read again with
# the tree in place, so that port budgets count from the mean arrival.
# The tree takes the same buffer sizes as the top's. With BUFx12f alone it
# drew 1.15 to 1.23 mW of the tile's 4.72 to 4.81 mW in run 18, and 1.06 of
# 4.62 mW with the four sizes, at the same skew and slew.
export CTS_ARGS               = -buf_list {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} -max_skew 25
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(PROJECT_DIR)/flow/dem_tile/pre_cts.tcl
export POST_CTS_TCL           = $(PROJECT_DIR)/flow/dem_tile/post_cts.tcl
export TILE_SDC_FILE          = $(FLOW_SDC)

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Hold is kept 15 ps clear at both corners, because timing across the
# levels reads hold inside the tile a few ps worse than the tile alone.
export SETUP_SLACK_MARGIN     = 5
export HOLD_SLACK_MARGIN      = 15

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
export POST_GLOBAL_ROUTE_TCL  = $(PROJECT_DIR)/flow/dem_tile/post_global_route.tcl
export POST_FINAL_REPORT_TCL  = $(PROJECT_DIR)/flow/dem_tile/post_final.tcl

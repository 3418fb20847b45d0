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
export TILE_FAST_LIB  ?= $(TILE_VIEWS)/dem_tile_fast.lib
SRAM_LEF               = $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
SRAM_LIB               = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib
export ADDITIONAL_LEFS = $(SRAM_LEF) $(TILE_LEF)
export ADDITIONAL_LIBS = $(SRAM_LIB) $(TILE_LIB)

# The routed tile is merged eight times from its views. The SRAM has no
# GDS and stays an empty cell.
TILE_GDS              ?= $(TILE_VIEWS)/dem_tile.gds
export ADDITIONAL_GDS  = $(wildcard $(TILE_GDS))

# ============================================================================
# Synthesis
# ============================================================================
# LVT first: flops, clock buffers, taps and fillers come from the first Vt.
export ASAP7_USE_VT   = LVT RVT SLVT
export CORNER         = WC
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SRAM_LIB) $(TILE_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SRAM_LIB) $(TILE_FAST_LIB)

# Clock wires are priced at M5, where the tree is routed.
export LAYER_PARASITICS_FILE = $(PROJECT_DIR)/flow/common/asap7_rc.tcl

# ============================================================================
# Floorplan
# ============================================================================
# The outline and strip widths are fixed at RTL freeze. die.tcl reports the
# derivation from the tile view and the strip areas against them, and the
# floorplan check refuses any other outline.
export DIE_AREA          = 0 0 274.752 275.940
export CORE_AREA         = 1.08 1.08 273.672 274.860
export TOP_WEST_WIDTH    = 29.700
export TOP_EAST_WIDTH    = 4.320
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

export MACRO_ROWS_HALO_X  = $(TOP_MACRO_HALO)
export MACRO_ROWS_HALO_Y  = $(TOP_MACRO_HALO)
export TAPCELL_TCL        = $(TOP_FLOW_DIR)/tapcell.tcl
export POST_FLOORPLAN_TCL = $(TOP_FLOW_DIR)/post_floorplan.tcl
export TOP_PIN_LAYER_H    = M4
export TOP_PIN_LAYER_V    = M5
export TOP_PIN_ORDER      = $(PROJECT_DIR)/doc/pins/dem_top_pins.csv

# ============================================================================
# Power grid
# ============================================================================
export PDN_TCL        = $(TOP_FLOW_DIR)/pdn.tcl
export POST_PDN_TCL   = $(TOP_FLOW_DIR)/bumps.tcl
export TOP_BUMP_PITCH = 50.0
export TOP_BUMP_PAD   = 16.0

# ============================================================================
# Placement
# ============================================================================
# Timing-driven placement keeps none of its own buffers. Those it put in at
# an overflow of 0.3 sat where the cells were still piled up, and later steps
# took 2,260 of them out again.
export PLACE_DENSITY         = 0.55
export GPL_KEEP_OVERFLOW     = 0
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW_DIR)/post_global_place.tcl
export POST_DETAIL_PLACE_TCL = $(TOP_FLOW_DIR)/post_detail_place.tcl
export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M7

# Spare groups: a column in each strip and a row along each horizontal
# channel, at most 34.1 um apart. A spare flop takes the clock of the
# nearest register within the reach, else the root.
export SPARE_WEST_GROUPS     = 13
export SPARE_EAST_GROUPS     = 8
export SPARE_CHANNEL_GROUPS  = 7
export SPARE_CLOCK_REACH     = 20

# ============================================================================
# Scan
# ============================================================================
# The tile chains pass straight from the ports to the tiles. The top's own
# chains take the ports after them, start and end on dac_clk flops, and
# change clock group only through lockup latches. The TAP holds the test
# configuration and is not scanned.
export SCAN_ENABLE_PORT   = scan_en
export SCAN_CHAINS        = 26
export SCAN_FIRST_PORT    = 152
export SCAN_MAX_LENGTH    = 256
export SCAN_END_LOCKUP    = 0
export SCAN_PORT_CLOCK    = dac_clk
export SCAN_SKIP          = u_tap.*
export SCAN_NO_END        = *sync_0*
export SCAN_REGROUP_RISE  = 40
export SCAN_CHAIN_FILE    = $(RESULTS_DIR)/dem_top.chains

# ============================================================================
# Clock tree
# ============================================================================
# The SRAM clock pins leave the dac_clk net for the tree build and join the
# register tree after it. The tiles stay on the tree, which delivers their
# pins early by the insertion delay of the tile's timing view. The input
# registers are built TOP_INPUT_CLOCK_LEAD ps ahead of the tree and the
# output registers TOP_OUTPUT_CLOCK_LAG ps behind it, as pin latencies that
# the tree builder turns into skew (CTS_TOOL_ARGS). The builder sizes each
# cell by its load; a tree of BUFx12f alone took 0.4 mW more in a trial.
# The leaves are BUFx6f: left to the builder, 349 of 560 tree cells were
# BUFx12f in run 18 and the tree drew 4.25 mW, against 3.44 mW with BUFx6f
# leaves at the same skew.
# A leaf's sinks may span TOP_LEAF_DIAMETER um. With the builder's own span,
# run 19's leaves held 10.7 sinks on average at 32 ps of slew, short of the
# 33 ps that they aim at; the tree took 892 cells over up to 19 levels and
# the top's scan hops took 919 hold buffers. From run 19's placement, the
# tree step gave 27,140 cells with the builder's span, 26,484 at 60 um,
# 26,314 at 80 um (558 tree cells in 432 leaves, 450 hold buffers), 26,538
# at 100 um and 26,321 at 120 um. Trial 9 built the top at 80 um: 600 clock
# tree and 680 hold cells in the census, against 949 and 1,401 in run 19.
# The builder keeps back 54 to 58 ps of the skew limit for what cells,
# legalizing and routing add (CTS-0911), so TOP_MAX_SKEW leaves room above
# that. At 30 ps the reserve took up the whole limit: on run 21's placement
# the tree took 670 cells at a mean arrival of 483 ps at SS, and the census
# 755 tree and 1,198 hold cells. At 62 ps, the limit that the builder names,
# the same placement took 633 cells at 421 ps, 710 and 838 (trial 10).
export CTS_ARGS               = -buf_list {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} -sink_clustering_buffer BUFx6f_ASAP7_75t_L -sink_clustering_max_diameter $(TOP_LEAF_DIAMETER) -max_skew $(TOP_MAX_SKEW) $(CTS_TOOL_ARGS)
export TOP_LEAF_DIAMETER      = 80
export TOP_MAX_SKEW           = 62
export SKIP_CTS_REPAIR_TIMING = 1
export TOP_INPUT_CLOCK_LEAD   = 20
export TOP_OUTPUT_CLOCK_LAG   = 15
export TOP_LEAF_SLEW          = 40
export PRE_CTS_TCL            = $(TOP_FLOW_DIR)/pre_cts.tcl
export POST_CTS_TCL           = $(TOP_FLOW_DIR)/post_cts.tcl
export TOP_SDC_FILE           = $(FLOW_SDC)

# ============================================================================
# Repair
# ============================================================================
# Hold is repaired to 2 ps beyond the specified uncertainty on estimated
# wires, and the routed ECO stage keeps 3 ps on extracted ones. A margin of
# 10 ps padded most scan hops between leaves of the tree.
export SETUP_SLACK_MARGIN = 5
export HOLD_SLACK_MARGIN  = 2

# ============================================================================
# Routing
# ============================================================================
# The stock repair on global routes is replaced by post_global_route.tcl.
export MIN_CLK_ROUTING_LAYER   = M4
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL   = $(TOP_FLOW_DIR)/post_global_route.tcl
export PRE_FINAL_REPORT_TCL    = $(TOP_FLOW_DIR)/pre_final.tcl
export POST_FINAL_REPORT_TCL   = $(TOP_FLOW_DIR)/post_final.tcl


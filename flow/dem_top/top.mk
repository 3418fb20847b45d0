# ----------------------------------------------------------------------------
# top.mk  Extra build steps of the top
# ----------------------------------------------------------------------------

TOP_RESULTS = build/dem_top/results/$(PLATFORM)/dem_top/base
TOP_LEF_DIR = $(FLOW_HOME)/platforms/$(PLATFORM)/lef

# ============================================================================
# Synthesis inputs
# ============================================================================
# The top is synthesized against the tile's slow view, so a new view
# redoes the top's netlist.
ifeq ($(LEVEL),dem_top)
$(SYNTH_NETLIST): $(SYNTH_MACRO_LIBS)
endif

# ============================================================================
# Picture of the placed top
# ============================================================================
build/dem_top/top_place.png: $(TOP_RESULTS)/3_place.def flow/dem_top/picture.tcl
	TECH_LEF=$(TOP_LEF_DIR)/asap7_tech_1x_201209.lef \
	SC_LEF="$(foreach vt,L R SL,$(TOP_LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)" \
	ADDITIONAL_LEFS="$(TOP_LEF_DIR)/fakeram7_256x32.lef build/dem_tile/views/dem_tile.lef" \
	DEF_FILE=$< IMAGE_FILE=$@ QT_QPA_PLATFORM=offscreen \
	openroad -no_init -exit flow/dem_top/picture.tcl > build/dem_top/top_place.log 2>&1

.PHONY: picture-top
picture-top: build/dem_top/top_place.png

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
# Checks
# ============================================================================
ifeq ($(LEVEL),dem_top)
check: export CHECK_LIBS = $(SYNTH_MACRO_LIBS)
endif

# ============================================================================
# Bump feed points for sign-off
# ============================================================================
.PHONY: bumps-top
bumps-top: $(TOP_RESULTS)/power_sources.toml
	cp $< signoff/dem_top_bumps.toml

# ============================================================================
# Pictures of the placed and the routed top
# ============================================================================
TOP_PICTURE = TECH_LEF=$(TOP_LEF_DIR)/asap7_tech_1x_201209.lef \
  SC_LEF="$(foreach vt,L R SL,$(TOP_LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)" \
  ADDITIONAL_LEFS="$(TOP_LEF_DIR)/fakeram7_256x32.lef build/dem_tile/views/dem_tile.lef" \
  QT_QPA_PLATFORM=offscreen

build/dem_top/top_place.png: $(TOP_RESULTS)/3_place.def flow/dem_top/picture_route.tcl
	$(TOP_PICTURE) DEF_FILE=$< IMAGE_FILE=$@ PICTURE_STAGE=place \
	  openroad -no_init -exit flow/dem_top/picture_route.tcl > build/dem_top/top_place.log 2>&1

build/dem_top/dem_top_route.png: $(TOP_RESULTS)/6_final.def flow/dem_top/picture_route.tcl
	$(TOP_PICTURE) DEF_FILE=$< IMAGE_FILE=$@ PICTURE_STAGE=route \
	  openroad -no_init -exit flow/dem_top/picture_route.tcl > build/dem_top/top_route.log 2>&1

.PHONY: picture-top picture-place-top
picture-top: build/dem_top/dem_top_route.png
picture-place-top: build/dem_top/top_place.png

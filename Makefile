# ----------------------------------------------------------------------------
# Makefile  Build entry points of Carmel-DEM
# ----------------------------------------------------------------------------

LEVEL      ?= dem_tile
PLATFORM    = asap7
NUM_CORES  ?= 8
FLOW_HOME  ?= /opt/orfs/flow
export FLOW_HOME

include tools/tools.mk
-include flow/$(LEVEL)/sources.mk
-include flow/dem_top/top.mk
-include flow/dem_top_eco/eco.mk
-include tests/checks.mk
-include tests/survivors.mk

# ----------------------------------------------------------------------------
# Paths of the level
# ----------------------------------------------------------------------------
FLOW_VARIANT ?= base
BUILD_DIR     = build/$(LEVEL)
RESULTS       = $(BUILD_DIR)/results/$(PLATFORM)/$(LEVEL)/$(FLOW_VARIANT)
REPORTS       = $(BUILD_DIR)/reports/$(PLATFORM)/$(LEVEL)/$(FLOW_VARIANT)
SYNTH_DIR     = $(BUILD_DIR)/synth
SYNTH_NETLIST = $(SYNTH_DIR)/$(LEVEL).v
VIEWS_DIR     = $(BUILD_DIR)/views
SDC          ?= constraints/$(LEVEL).sdc
VIEWS_SDC    ?= constraints/$(LEVEL)_views.sdc

# ----------------------------------------------------------------------------
# Stock flow
# ----------------------------------------------------------------------------
# The netlist of synthesis enters the flow as 1_2_yosys.v. make -o keeps the
# flow from running its own synthesis. The synth rule compares the netlist,
# the constraints and the layout scripts with those of the last layout and
# removes 1_synth.odb when they differ, so that every later stage is redone
# then and only then.
#
# The platform sets DONT_USE_CELLS itself, so the list goes on the command
# line. It adds the scan flops, clock gates and latches that the scripts place
# by hand, and DFFHQx4, which has no scan twin.
FLOW_CELLS_OFF = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DLL* DHL* DFFHQx4_*

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
       DESIGN_CONFIG=$(CURDIR)/flow/$(LEVEL)/config.mk \
       WORK_HOME=$(CURDIR)/$(BUILD_DIR) \
       PROJECT_DIR=$(CURDIR) \
       FLOW_SDC=$(CURDIR)/$(SDC) \
       NUM_CORES=$(NUM_CORES) \
       DONT_USE_CELLS='$(FLOW_CELLS_OFF)' \
       $(FLOW_TOOLS) \
       -o $(CURDIR)/$(RESULTS)/1_2_yosys.v \
       -o $(CURDIR)/$(RESULTS)/1_2_yosys.sdc

.PHONY: all synth floorplan global-place place cts global-route route final \
        eco views write-views picture check clean ci handoff handoff-files handoff-level standalone-sdcs \
        pin-order-docs signoff runs-pictures run-name
all: final views

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# The top is synthesized against the tile's timing view, so a new tile
# view synthesizes the top again.
SYNTH_INPUTS = $(RTL_FILES) $(wildcard $(RTL_LIBRARY)/*.sv) \
               $(SDC) $(wildcard constraints/$(LEVEL)_common.sdc) tools/synth.tcl \
               $(SYNTH_MACRO_LIBS)

$(SYNTH_NETLIST): $(SYNTH_INPUTS)
	mkdir -p $(SYNTH_DIR)
	$(RUN_SYNTH) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }

# Scripts that only read a finished layout are no layout inputs.
LAYOUT_SCRIPTS = $(filter-out %/eco.tcl %/write_views.tcl %/picture_route.tcl, \
                   $(wildcard flow/$(LEVEL)/*) $(wildcard flow/common/*.tcl)) $(FLOW_HOOKS) \
                 $(if $(filter dem_top,$(LEVEL)),doc/pins/dem_top_pins.csv)

synth: $(SYNTH_NETLIST)
	mkdir -p $(RESULTS)
	cat $(SYNTH_NETLIST) $(SDC) $(wildcard constraints/$(LEVEL)_common.sdc) \
	  $(LAYOUT_SCRIPTS) > $(SYNTH_DIR)/layout_inputs
	if ! cmp -s $(SYNTH_DIR)/layout_inputs $(RESULTS)/1_synth.inputs; then \
	  cp $(SYNTH_NETLIST) $(RESULTS)/1_synth.v; \
	  cp $(SYNTH_NETLIST) $(RESULTS)/1_2_yosys.v; \
	  echo 'source $(CURDIR)/$(SDC)' > $(RESULTS)/1_2_yosys.sdc; \
	  cp $(SYNTH_DIR)/layout_inputs $(RESULTS)/1_synth.inputs; \
	  rm -f $(RESULTS)/1_synth.odb; \
	fi
	grep -E 'FLOW-040|FLOW-042' $(SYNTH_DIR)/synth.log || true
	python3 flow/common/cell_mix.py --limit-slvt 35 $(RESULTS)/1_synth.v > $(SYNTH_DIR)/cell_mix.rpt; \
	  status=$$?; cat $(SYNTH_DIR)/cell_mix.rpt; exit $$status

# ----------------------------------------------------------------------------
# Layout stages
# ----------------------------------------------------------------------------
floorplan: synth
	$(ORFS) floorplan
	$(MAKE) --no-print-directory $(RESULTS)/2_floorplan.def

global-place: floorplan
	$(ORFS) $(CURDIR)/$(RESULTS)/3_3_place_gp.odb
	$(MAKE) --no-print-directory $(RESULTS)/3_3_place_gp.def

place: global-place
	$(ORFS) place
	$(MAKE) --no-print-directory $(RESULTS)/3_place.def
	python3 flow/common/cell_mix.py --limit-slvt 35 $(RESULTS)/3_place.def > $(REPORTS)/3_place_cell_mix.rpt; \
	  status=$$?; cat $(REPORTS)/3_place_cell_mix.rpt; exit $$status
	cat $(REPORTS)/3_place_timing.rpt | sed -n '1,5p'

cts: place
	$(ORFS) cts
	$(MAKE) --no-print-directory $(RESULTS)/4_cts.def
	sed -n '1,12p' $(REPORTS)/4_cts_timing.rpt

global-route: cts
	$(ORFS) $(CURDIR)/$(RESULTS)/5_1_grt.odb
	$(MAKE) --no-print-directory $(RESULTS)/5_1_grt.def
	sed -n '1,12p' $(REPORTS)/5_1_grt_timing.rpt

route: global-route
	$(ORFS) route
	$(MAKE) --no-print-directory $(RESULTS)/5_route.def

# The final report writes 6_final.def itself, without the routing
# obstructions, and the GDS is streamed from it.
final: route
	$(ORFS) finish
	sed -n '1,12p' $(REPORTS)/6_final_timing.rpt

$(RESULTS)/%.def: $(RESULTS)/%.odb
	ODB_FILE=$< DEF_FILE=$@ $(PNR_CMD) flow/common/write_def.tcl

$(RESULTS)/%.net.v: $(RESULTS)/%.odb
	ODB_FILE=$< NETLIST_FILE=$@ $(PNR_CMD) flow/common/write_netlist.tcl

# ----------------------------------------------------------------------------
# ECO on the routed database
# ----------------------------------------------------------------------------
# Repairs what timing and design rules still miss on extracted wires,
# routes the changes and writes 6_final again, then streams the GDS anew.
eco:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/$(LEVEL)/eco.tcl RUN_LOG_NAME_STEM=6_eco \
	  > $(BUILD_DIR)/eco.log 2>&1 || { tail -20 $(BUILD_DIR)/eco.log; exit 1; }
	grep -q '^eco: done' $(BUILD_DIR)/eco.log || { tail -20 $(BUILD_DIR)/eco.log; exit 1; }
	$(ORFS) do-gds
	sed -n '1,12p' $(REPORTS)/6_eco_timing.rpt

# ----------------------------------------------------------------------------
# Views for the level above
# ----------------------------------------------------------------------------
# Views come from the routed database unless VIEWS_STAGE names an earlier
# one (3_place for a first look). Each corner is written in its own session.
# write-views writes them from the level as it stands, without its stages.
VIEWS_STAGE   ?= 6_final
VIEWS_CORNERS  = slow typical fast
SRAM_VIEW      = $(FLOW_HOME)/platforms/$(PLATFORM)/lib/NLDM/fakeram7_256x32.lib

# The tile's abstract keeps its band open. The top is timed on the SRAM's
# only view, which is typical, and on the tile's view of the same corner.
ifeq ($(LEVEL),dem_tile)
VIEWS_BAND_LAYER = M6
views_macro_libs =
else
VIEWS_BAND_LAYER =
views_macro_libs = $(SRAM_VIEW) build/dem_tile/views/dem_tile_$(1).lib
endif

views: $(if $(filter 6_final,$(VIEWS_STAGE)),final,place)
	$(MAKE) --no-print-directory write-views

write-views:
	mkdir -p $(VIEWS_DIR)
	for corner in $(VIEWS_CORNERS); do \
	  VIEWS_DB=$(RESULTS)/$(VIEWS_STAGE).odb VIEWS_SDC=$(VIEWS_SDC) \
	    VIEWS_DIR=$(VIEWS_DIR) VIEWS_CORNER=$$corner \
	    VIEWS_BAND_LAYER=$(VIEWS_BAND_LAYER) VIEWS_MACRO_LIBS="$(call views_macro_libs,$$corner)" \
	    PLATFORM_DIR=$(FLOW_HOME)/platforms/$(PLATFORM) \
	    $(PNR_CMD) flow/common/write_views.tcl > $(VIEWS_DIR)/$(LEVEL)_$$corner.log 2>&1 || \
	    { tail -20 $(VIEWS_DIR)/$(LEVEL)_$$corner.log; exit 1; }; \
	  tail -1 $(VIEWS_DIR)/$(LEVEL)_$$corner.log; \
	done
	if [ $(VIEWS_STAGE) = 6_final ]; then \
	  cp $(RESULTS)/6_final.v $(VIEWS_DIR)/$(LEVEL).v; \
	  cp $(RESULTS)/6_final.gds $(VIEWS_DIR)/$(LEVEL).gds; \
	fi

# ----------------------------------------------------------------------------
# Picture of the routed level
# ----------------------------------------------------------------------------
PICTURE_LEFS = $(wildcard $(LEF_DIR)/asap7sc7p5t_28_*_1x_220121a.lef)

picture:
	TECH_LEF=$(LEF_DIR)/asap7_tech_1x_201209.lef LEF_FILES="$(PICTURE_LEFS)" \
	  DEF_FILE=$(RESULTS)/6_final.def IMAGE_FILE=$(BUILD_DIR)/$(LEVEL)_route.png \
	  QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit flow/common/picture_route.tcl > $(BUILD_DIR)/picture.log 2>&1 || \
	  { tail -20 $(BUILD_DIR)/picture.log; exit 1; }
	ls -l $(BUILD_DIR)/$(LEVEL)_route.png

# Small pictures of both routed levels for the run records and the README,
# committed with this target as their generator
runs-pictures:
	TECH_LEF=$(LEF_DIR)/asap7_tech_1x_201209.lef LEF_FILES="$(PICTURE_LEFS)" \
	  DEF_FILE=build/dem_tile/results/$(PLATFORM)/dem_tile/base/6_final.def \
	  IMAGE_FILE=runs/pictures/dem_tile.png IMAGE_RESOLUTION=0.2 QT_QPA_PLATFORM=offscreen \
	  SPARES_FILE=build/dem_tile/results/$(PLATFORM)/dem_tile/base/spares.csv \
	  openroad -no_init -exit flow/common/picture_route.tcl > build/runs_pictures.log 2>&1
	$(TOP_PICTURE) DEF_FILE=build/dem_top/results/$(PLATFORM)/dem_top/base/6_final.def \
	  IMAGE_FILE=runs/pictures/dem_top.png IMAGE_RESOLUTION=0.45 PICTURE_STAGE=route \
	  SPARES_FILE=build/dem_top/results/$(PLATFORM)/dem_top/base/spares.csv \
	  openroad -no_init -exit flow/dem_top/picture_route.tcl >> build/runs_pictures.log 2>&1
	ls -l runs/pictures

# ----------------------------------------------------------------------------
# Checks of a placed stage
# ----------------------------------------------------------------------------
# Fails on constraints that match nothing, unconstrained endpoints, open
# supply pins, misplaced macros and broken scan chains. The spare cells of
# the flow's list are exempt from the endpoint and chain checks, and the
# layout check stops when the list cannot be read. Its last line is the
# verdict. Constraints that match nothing only show as warnings of the SDC
# reader, so the log is searched for those.
CHECK_STAGE  ?= 3_3_place_gp
CHECK_SPARES ?= $(RESULTS)/spares.csv
CHECK_LOG    ?= $(REPORTS)/$(CHECK_STAGE)_check.log
LEF_DIR       = $(FLOW_HOME)/platforms/$(PLATFORM)/lef

check:
	mkdir -p $(REPORTS) $(dir $(CHECK_LOG))
	CHECK_DB=$(RESULTS)/$(CHECK_STAGE).odb CHECK_SDC=$(SDC) CHECK_SPARES=$(CHECK_SPARES) \
	  SCAN_CHAIN_FILE=$(RESULTS)/$(LEVEL).chains \
	  $(PNR_CMD) flow/common/check_layout.tcl > $(CHECK_LOG) 2>&1; \
	  status=$$?; grep -v -E '^(read|wrote) ' $(CHECK_LOG) | tail -24; \
	  grep -q '^LAYOUT CHECK PASS$$' $(CHECK_LOG) || exit 1; \
	  if grep -E 'WARNING STA.*(not found|does nothing)' $(CHECK_LOG); then exit 1; fi; exit $$status
	python3 tests/check_floorplan.py $(subst dem_,,$(LEVEL)) $(RESULTS)/$(CHECK_STAGE).def \
	  flow/$(LEVEL)/config.mk $(wildcard $(LEF_DIR)/asap7sc7p5t_28_*_1x_220121a.lef) \
	  --chains $(RESULTS)/$(LEVEL).chains --spares $(CHECK_SPARES)

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
# The steps and their order are in tests/ci.sh, which counts what passed.
ci:
	bash tests/ci.sh

# Equivalence of a stage's netlist with the RTL, scan held off
EQUIV_STAGE ?= 3_3_place_gp

equiv: $(RESULTS)/$(EQUIV_STAGE).net.v
	$(RUN_EQUIV) $(LEVEL) $< $(BUILD_DIR)/equiv/$(EQUIV_STAGE) \
	  "$(RTL_FILES) $(filter-out $(RTL_FILES),$(wildcard $(RTL_LIBRARY)/*.sv))" \
	  "$(SYNTH_BLACKBOXES)" "$(SYNTH_MACRO_LIBS)"

# ----------------------------------------------------------------------------
# Hand-off and sign-off
# ----------------------------------------------------------------------------
# The tile is routed and its views written before the top is built on them.
# The top's views come after its ECO stage, which runs on the flow's
# constraints and then on the shift mode's, where dac_clk and hclk come from
# one tester clock and the crossing registers are timed against each other. handoff-files then fills
# build/handoff/LEVEL from the finished levels, and fails when a file of
# the list is missing. Every hand-off names its run, which goes into its
# manifests and pin order files: HANDOFF_RUN=NAME on the command line, or by
# default the commit of the checkout as git describe gives it, with -dirty
# when tracked files differ from it. The name is taken once and passed to
# every sub-make, so that files written later in the run don't change it.
# Outside a git checkout there is no default, and the run must be named.
HANDOFF_DIR   = build/handoff
ifeq ($(origin HANDOFF_RUN),undefined)
HANDOFF_RUN  := $(shell git describe --always --dirty --abbrev=7 2>/dev/null)
endif
export HANDOFF_RUN
LEVEL_HANDOFF = $(HANDOFF_DIR)/$(LEVEL)
run_named     = @if [ -z "$(strip $(HANDOFF_RUN))" ]; then \
                  echo "$(1): no run name: name the run, HANDOFF_RUN=NAME (outside a git checkout there is no default)"; exit 1; fi

# The name that a hand-off of this checkout takes
run-name:
	$(call run_named,run-name)
	@echo '$(HANDOFF_RUN)'

handoff:
	$(call run_named,handoff)
	$(MAKE) --no-print-directory LEVEL=dem_tile views
	$(MAKE) --no-print-directory LEVEL=dem_top final
	$(MAKE) --no-print-directory LEVEL=dem_top eco
	ECO_SDC=constraints/dem_top_shift.sdc $(MAKE) --no-print-directory LEVEL=dem_top eco
	$(MAKE) --no-print-directory LEVEL=dem_top views
	$(MAKE) --no-print-directory handoff-files

handoff-files:
	$(call run_named,handoff-files)
	$(MAKE) --no-print-directory LEVEL=dem_tile handoff-level
	$(MAKE) --no-print-directory LEVEL=dem_top handoff-level
	ls -l $(HANDOFF_DIR)/*

# Files of one level
ifeq ($(LEVEL),dem_top)
HANDOFF_MODES  = func shift capture bist
HANDOFF_CHAINS = --tile-chains build/dem_tile/results/$(PLATFORM)/dem_tile/base/dem_tile.chains \
                 --tile-def build/dem_tile/results/$(PLATFORM)/dem_tile/base/6_final.def
HANDOFF_NOTES  = --note "the SRAM has a typical view only, derated by 10% early and late at every corner, so the arcs of the timing views that pass an SRAM are estimates"
else
HANDOFF_MODES  = func shift capture
HANDOFF_CHAINS =
HANDOFF_NOTES  = --note "the tile has no bist mode: it holds no SRAM, and func, shift and capture cover all its paths"
endif
HANDOFF_NOTES += --note "each mode SDC sources $(LEVEL)_common.sdc beside it and /opt/signoff/sdc.tcl, the sign-off port budget helper, which is not handed off"
HANDOFF_NOTES += --note "$(LEVEL)_MODE_CORNER.sdc need no other file: each holds a mode SDC as OpenROAD, the timer of sign-off, applies it to this layout at that corner, with the port budgets written as figures against the clock edge. check-handoff-sdc times every port with both files in OpenROAD and allows 0.5 ps of difference in setup and hold slack"

# Each mode SDC is also written stand-alone for every corner, timed in
# OpenROAD on the netlist and parasitics of the hand-off, which links the
# netlist against LEF.
STANDALONE_SDCS = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(VIEWS_CORNERS),$(LEVEL)_$(mode)_$(corner).sdc))
STANDALONE_LEFS = $(LEF_DIR)/asap7_tech_1x_201209.lef \
                  $(foreach vt,L R SL,$(LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                  $(if $(filter dem_top,$(LEVEL)),$(LEF_DIR)/fakeram7_256x32.lef build/dem_tile/views/dem_tile.lef)
HANDOFF_FILES = $(LEVEL).gds $(LEVEL).lef $(LEVEL).v $(LEVEL)_supply.v \
                $(foreach corner,$(VIEWS_CORNERS),$(LEVEL)_$(corner).lib $(LEVEL)_$(corner).spef) \
                $(foreach mode,$(HANDOFF_MODES),$(LEVEL)_$(mode).sdc) $(LEVEL)_common.sdc \
                $(STANDALONE_SDCS) $(LEVEL)_views.sdc $(LEVEL).sdc $(LEVEL)_chains.csv $(LEVEL)_pins.csv

standalone-sdcs: $(addprefix $(LEVEL_HANDOFF)/,$(STANDALONE_SDCS))

$(addprefix $(LEVEL_HANDOFF)/,$(STANDALONE_SDCS)): $(LEVEL_HANDOFF)/$(LEVEL)_%.sdc:
	@log=$(BUILD_DIR)/handoff_sdc/$*.log; \
	corner=$(lastword $(subst _, ,$*)); \
	STANDALONE_DESIGN=$(LEVEL) STANDALONE_MODE=$(firstword $(subst _, ,$*)) STANDALONE_CORNER=$$corner \
	  STANDALONE_NETLIST=$(LEVEL_HANDOFF)/$(LEVEL).v STANDALONE_SPEF=$(LEVEL_HANDOFF)/$(LEVEL)_$$corner.spef \
	  STANDALONE_LEFS="$(STANDALONE_LEFS)" STANDALONE_MACRO_LIBS="$(call views_macro_libs,$$corner)" \
	  STANDALONE_SDC=constraints/$(LEVEL)_$(firstword $(subst _, ,$*)).sdc STANDALONE_OUT=$@ \
	  STANDALONE_RUN='$(HANDOFF_RUN)' $(OPEN_TIMER_CMD) flow/handoff/write_standalone_sdc.tcl > $$log 2>&1 \
	  || { tail -20 $$log; exit 1; }; \
	tail -1 $$log

handoff-level:
	$(call run_named,handoff-level)
	rm -rf $(LEVEL_HANDOFF) && mkdir -p $(LEVEL_HANDOFF)

	cp $(RESULTS)/6_final.gds $(LEVEL_HANDOFF)/$(LEVEL).gds
	cp $(VIEWS_DIR)/$(LEVEL).lef $(VIEWS_DIR)/$(LEVEL)_*.lib $(VIEWS_DIR)/$(LEVEL)_*.spef $(LEVEL_HANDOFF)/
	cp $(RESULTS)/6_final.v $(LEVEL_HANDOFF)/$(LEVEL).v
	NETLIST_DB=$(RESULTS)/6_final.odb NETLIST_FILE=$(LEVEL_HANDOFF)/$(LEVEL)_supply.v \
	  $(PNR_CMD) flow/handoff/write_supply_netlist.tcl > $(BUILD_DIR)/supply_netlist.log 2>&1 || \
	  { tail -20 $(BUILD_DIR)/supply_netlist.log; exit 1; }
	cp $(SDC) constraints/$(LEVEL)_*.sdc $(LEVEL_HANDOFF)/

	mkdir -p $(BUILD_DIR)/handoff_sdc
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory -j $(OPEN_TIMER_JOBS) LEVEL=$(LEVEL) standalone-sdcs || exit 1; \
	echo "standalone: $(words $(STANDALONE_SDCS)) sessions of $(LEVEL), $(OPEN_TIMER_JOBS) at once, $$(( $$(date +%s) - start )) s"

	python3 flow/handoff/scan_chains.py $(RESULTS)/$(LEVEL).chains $(RESULTS)/6_final.def \
	  $(HANDOFF_CHAINS) --run '$(HANDOFF_RUN)' --out $(LEVEL_HANDOFF)/$(LEVEL)_chains.csv
	python3 doc/pins/pin_order.py $(RESULTS)/6_final.def --run '$(HANDOFF_RUN)' \
	  --out $(LEVEL_HANDOFF)/$(LEVEL)_pins.csv
	python3 flow/handoff/spares_list.py $(RESULTS)/6_final.def $(RESULTS)/spares.csv \
	  --out $(LEVEL_HANDOFF)/$(LEVEL)_spares.csv

	python3 flow/handoff/manifest.py $(LEVEL_HANDOFF) $(LEVEL) --run '$(HANDOFF_RUN)' \
	  --modes '$(HANDOFF_MODES)' $(HANDOFF_NOTES) $(HANDOFF_FILES) $(LEVEL)_spares.csv

# The committed pin order of both levels, written again from their routed
# DEFs. check-pins compares against these files.
pin-order-docs:
	$(call run_named,pin-order-docs)
	for level in dem_tile dem_top; do \
	  python3 doc/pins/pin_order.py build/$$level/results/$(PLATFORM)/$$level/base/6_final.def \
	    --run '$(HANDOFF_RUN)' --out doc/pins/$${level}_pins.csv || exit 1; \
	done

# Every level from its sources to GDS, then the sign-off of each, one at a
# time, with its figures recorded, and the own checks. Each step runs even
# when an earlier one fails, and the target fails if any did. The bump file
# written from the routed grid must equal the committed one that sign-off
# reads. Each step's start and end are logged for the run record.
SIGNOFF_JOBS ?= 8
step_time = echo "== $(1) $$(date -u +%FT%TZ)"

signoff:
	$(call run_named,signoff)
	status=0; \
	$(call step_time,handoff start); \
	$(MAKE) --no-print-directory handoff || status=1; \
	$(call step_time,handoff end); \
	cmp build/dem_top/results/$(PLATFORM)/dem_top/base/power_sources.toml signoff/dem_top_bumps.toml || status=1; \
	$(call step_time,sign-off dem_tile start); \
	signoff run signoff/dem_tile.toml -j $(SIGNOFF_JOBS) --record --out build/signoff/dem_tile || status=1; \
	$(call step_time,sign-off dem_top start); \
	signoff run signoff/dem_top.toml -j $(SIGNOFF_JOBS) --record --out build/signoff/dem_top || status=1; \
	$(call step_time,own checks start); \
	$(MAKE) --no-print-directory own-checks || status=1; \
	$(call step_time,own checks end); \
	exit $$status

clean:
	rm -rf $(BUILD_DIR)

# ----------------------------------------------------------------------------
# Level aliases
# ----------------------------------------------------------------------------
%-tile:
	$(MAKE) --no-print-directory LEVEL=dem_tile $*

%-top:
	$(MAKE) --no-print-directory LEVEL=dem_top $*

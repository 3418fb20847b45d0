# ----------------------------------------------------------------------------
# eco.mk  Functional ECO of the routed top
# ----------------------------------------------------------------------------

# An ECO starts from the routed top that the top's own targets build, and
# leaves it as it is. Its RTL and bench changes are patches in eco/, and
# ECO_CHANGED names the registers whose next state changes. Release 1.2
# was built so; its patches are part of the RTL since release 2.0. Every file of the ECO goes under
# build/dem_top_eco. Each step compares the content of its inputs with
# those of its last run and is redone only when they differ.
ECO_DIR      = build/dem_top_eco
ECO_SRC      = $(ECO_DIR)/src
ECO_SYNTH    = $(ECO_DIR)/synth
ECO_RESULTS  = $(ECO_DIR)/results/$(PLATFORM)/dem_top/base
ECO_REPORTS  = $(ECO_DIR)/reports/$(PLATFORM)/dem_top/base
ECO_PATCHES  = $(wildcard eco/*.patch)
RELEASE_TOP  = build/dem_top/results/$(PLATFORM)/dem_top/base
ECO_CONFIG  ?= signoff/dem_top_eco.toml

# Content of a list of files, for the stamps
eco_content  = cat $(1) | sha256sum | cut -c1-64

.PHONY: eco-src eco-synth eco-cones eco-layout eco-views eco-picture eco-handoff functional-eco

# ============================================================================
# Patched copy of the sources
# ============================================================================
# design.json names its files from the project's root, so the copy's names
# are moved under the copy.
ECO_SRC_INPUTS = $(ECO_PATCHES) $(sort $(wildcard rtl/*.sv tb/*.sv tb/models/*.sv)) designs/dem_top.json

eco-src:
	@test -n "$(ECO_PATCHES)" || { echo "eco: no patch in eco/"; exit 1; }
	@mkdir -p $(ECO_DIR)
	@stamp=$$($(call eco_content,$(ECO_SRC_INPUTS))); \
	if [ "$$stamp" != "$$(cat $(ECO_DIR)/src.stamp 2>/dev/null)" ]; then \
	  rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC) && cp -r rtl tb designs $(ECO_SRC)/ && \
	  for patch in $(ECO_PATCHES); do \
	    patch -s -d $(ECO_SRC) -p1 --no-backup-if-mismatch < $$patch || exit 1; \
	  done && \
	  sed -i -e 's#"rtl/#"$(ECO_SRC)/rtl/#' -e 's#"tb/#"$(ECO_SRC)/tb/#' \
	    $(ECO_SRC)/designs/dem_top.json && \
	  echo "$$stamp" > $(ECO_DIR)/src.stamp && echo "eco: sources patched ($(ECO_PATCHES))"; \
	fi

# ============================================================================
# Synthesis of the copy
# ============================================================================
# The frozen synthesis script of the top, on the patched RTL
ECO_RTL_FILES = $(ECO_SRC)/rtl/dem_pkg.sv \
                $(filter-out $(ECO_SRC)/rtl/dem_pkg.sv,$(sort $(wildcard $(ECO_SRC)/rtl/dem_*.sv))) \
                $(ECO_SRC)/tb/models/fakeram7_256x32.sv

eco-synth: eco-src
	@$(MAKE) --no-print-directory LEVEL=dem_top SYNTH_DIR=$(ECO_SYNTH) \
	  SYNTH_NETLIST=$(ECO_SYNTH)/dem_top.v RTL_LIBRARY=$(ECO_SRC)/rtl \
	  RTL_FILES="$(ECO_RTL_FILES)" $(ECO_SYNTH)/dem_top.v

# ============================================================================
# Changed cones
# ============================================================================
# Release 1.2 set --changed 'u_regs.acc_rdata*' --changed 'u_regs.acc_err*'.
ECO_CHANGED ?=

$(ECO_DIR)/cones.tcl: $(RELEASE_TOP)/1_synth.v $(ECO_SYNTH)/dem_top.v flow/dem_top_eco/eco_cones.py
	@test -n "$(ECO_CHANGED)" || { echo "eco: ECO_CHANGED names no register"; exit 1; }
	python3 flow/dem_top_eco/eco_cones.py $(RELEASE_TOP)/1_synth.v $(ECO_SYNTH)/dem_top.v \
	  $(ECO_CHANGED) --out $@ --report $(ECO_DIR)/cones.rpt

eco-cones: eco-synth
	@$(MAKE) --no-print-directory LEVEL=dem_top $(ECO_DIR)/cones.tcl

# ============================================================================
# Layout
# ============================================================================
# The routed database of the top is copied in as the start, then the
# edit stage and three repair rounds (twice the flow's constraints, then
# the shift mode's) run on it, and the GDS is streamed from the result.
ECO_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
           DESIGN_CONFIG=$(CURDIR)/flow/dem_top/config.mk \
           WORK_HOME=$(CURDIR)/$(ECO_DIR) \
           PROJECT_DIR=$(CURDIR) \
           FLOW_SDC=$(CURDIR)/constraints/dem_top.sdc \
           NUM_CORES=$(NUM_CORES) \
           DONT_USE_CELLS='$(FLOW_CELLS_OFF)' \
           $(FLOW_TOOLS) ECO_TOOLS_TCL=$(CURDIR)/tools/eco_repair.tcl \
           ECO_CONES=$(CURDIR)/$(ECO_DIR)/cones.tcl \
           RELEASE_RESULTS=$(CURDIR)/$(RELEASE_TOP)

# The release's stage DEFs stand for the ECO top's earlier stages in the
# census and the power split.
ECO_STAGE_DEFS = 2_floorplan 3_3_place_gp 3_place 4_cts 5_1_grt 5_route

ECO_LAYOUT_INPUTS = $(ECO_DIR)/cones.tcl $(RELEASE_TOP)/6_final.odb $(RELEASE_TOP)/dem_top.chains \
                    flow/dem_top_eco/functional_eco.tcl flow/dem_top_eco/eco_repair.tcl \
                    flow/common/asap7_libs.tcl flow/common/report_timing.tcl flow/dem_top/clock_levels.tcl \
                    constraints/dem_top.sdc constraints/dem_top_shift.sdc tools/eco_repair.tcl \
                    tools/hold_repair.tcl

eco-layout: eco-cones
	@mkdir -p $(ECO_RESULTS) $(ECO_REPORTS) $(ECO_DIR)/logs
	@stamp=$$($(call eco_content,$(ECO_LAYOUT_INPUTS))); \
	if [ "$$stamp" = "$$(cat $(ECO_DIR)/layout.stamp 2>/dev/null)" ]; then \
	  echo "eco: layout is up to date"; exit 0; fi; \
	rm -f $(ECO_DIR)/layout.stamp; \
	cp $(RELEASE_TOP)/6_final.sdc $(ECO_RESULTS)/ && \
	$(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/dem_top_eco/functional_eco.tcl RUN_LOG_NAME_STEM=6_eco_edit \
	  > $(ECO_DIR)/edit.log 2>&1 || { tail -30 $(ECO_DIR)/edit.log; exit 1; }; \
	grep -q '^eco edit: done' $(ECO_DIR)/edit.log || { tail -30 $(ECO_DIR)/edit.log; exit 1; }; \
	for round in func-1 func-2 shift; do \
	  ECO_ROUND=$$round $(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/dem_top_eco/eco_repair.tcl \
	    RUN_LOG_NAME_STEM=6_eco_$$round > $(ECO_DIR)/repair_$$round.log 2>&1 || \
	    { tail -30 $(ECO_DIR)/repair_$$round.log; exit 1; }; \
	  grep -q '^eco repair: done' $(ECO_DIR)/repair_$$round.log || { tail -30 $(ECO_DIR)/repair_$$round.log; exit 1; }; \
	done; \
	$(ECO_ORFS) do-gds > $(ECO_DIR)/gds.log 2>&1 || { tail -30 $(ECO_DIR)/gds.log; exit 1; }; \
	for stage in $(ECO_STAGE_DEFS); do cp $(RELEASE_TOP)/$$stage.def $(ECO_RESULTS)/ || exit 1; done; \
	echo "$$stamp" > $(ECO_DIR)/layout.stamp
	@grep -h '^eco' $(ECO_DIR)/edit.log $(ECO_DIR)/repair_*.log

# ============================================================================
# Views, picture and hand-off of the ECO top
# ============================================================================
eco-views: eco-layout
	@$(MAKE) --no-print-directory LEVEL=dem_top BUILD_DIR=$(ECO_DIR) write-views

eco-picture:
	$(TOP_PICTURE) DEF_FILE=$(ECO_RESULTS)/6_final.def IMAGE_FILE=$(ECO_DIR)/dem_top_eco_route.png IMAGE_RESOLUTION=0.45 \
	  PICTURE_STAGE=route ECO_CELLS_FILE=$(ECO_RESULTS)/eco_cells.txt \
	  openroad -no_init -exit flow/dem_top_eco/picture_eco.tcl > $(ECO_DIR)/picture.log 2>&1 || \
	  { tail -20 $(ECO_DIR)/picture.log; exit 1; }
	ls -l $(ECO_DIR)/dem_top_eco_route.png

eco-handoff: eco-views
	$(call run_named,eco-handoff)
	$(MAKE) --no-print-directory LEVEL=dem_tile HANDOFF_DIR=build/handoff_eco handoff-level
	$(MAKE) --no-print-directory LEVEL=dem_top BUILD_DIR=$(ECO_DIR) HANDOFF_DIR=build/handoff_eco handoff-level
	ls -l build/handoff_eco/*

functional-eco: eco-views

# ============================================================================
# Own checks of the ECO top
# ============================================================================
# The top's own checks, on the ECO's results, hand-off and sign-off run,
# with the patched RTL and bench. The census counts against the synthesized
# netlist of the start, with the ECO's cones as a step of their own, and
# the pins are compared with the committed order. The ECO's own sign-off
# configuration, with its [frozen] table and goals, is ECO_CONFIG.
ECO_CHECK_VARS = CHECK_TOP_RESULTS=$(ECO_RESULTS) CHECKS_DIR=build/checks_eco \
                 HANDOFF_DIR=build/handoff_eco CHECK_RTL_DIR=$(ECO_SRC)/rtl CHECK_TB_DIR=$(ECO_SRC)/tb \
                 IR_TOP_REPORT=build/signoff/dem_top_eco/report.json \
                 CENSUS_NETLIST=build/dem_top/synth/dem_top.v POWER_TOP_RUN=build/signoff/dem_top_eco \
                 POWER_CONFIG=$(ECO_CONFIG)
ECO_OWN_CHECKS = check-scan-top check-reset check-flat-timing check-skew check-slvt check-chains \
                 check-ir-drop check-latency check-mbist check-band check-pins repair-census \
                 check-handoff-sdc

.PHONY: own-checks-eco
own-checks-eco: eco-src
	@$(MAKE) --no-print-directory own-checks $(ECO_CHECK_VARS) OWN_CHECKS='$(ECO_OWN_CHECKS)'

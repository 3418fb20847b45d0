# ----------------------------------------------------------------------------
# checks.mk  Own checks of tile and top
# ----------------------------------------------------------------------------

include tools/checks.mk

# Open timer of the stand-alone hand-off constraints, which must carry the
# port budgets as sign-off reads them. The router's timer applies a
# reference pin otherwise (output -max on the early arrival plus a
# common-path pessimism credit, -min on the late one less it), and
# stand-alone func SDCs written in it gave the outputs 27.6 to 37.2 ps (tile
# routed at 01:17) and 5.2 to 51.7 ps (top routed at 01:24) less slack at SS
# in OpenROAD than the project's SDC. OpenROAD rather than sta, because the
# sign-off's sdc.tcl leaves macros out of the choice of reference register
# only where their LEF is read. Sessions run on one thread, four at once.
OPEN_TIMER_CMD     = openroad -exit -no_init -threads 1
OPEN_TIMER_JOBS    = 4

CHECKS_DIR         = build/checks
CHECK_TILE_RESULTS = build/dem_tile/results/$(PLATFORM)/dem_tile/base
CHECK_TOP_RESULTS  = build/dem_top/results/$(PLATFORM)/dem_top/base
KIT_DIR            = $(FLOW_HOME)/platforms/$(PLATFORM)
KIT_CELL_DIR       = $(KIT_DIR)/verilog/stdcell
KIT_TECH_LEF       = $(KIT_DIR)/lef/asap7_tech_1x_201209.lef
KIT_LEFS           = $(foreach vt,L R SL,$(KIT_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
CHECK_SRAM_LEF     = $(KIT_DIR)/lef/fakeram7_256x32.lef
CHECK_SRAM_LIB     = $(KIT_DIR)/lib/NLDM/fakeram7_256x32.lib
SRAM_MODEL         = tb/models/fakeram7_256x32.sv
CHECK_TILE_LEF     = build/dem_tile/views/dem_tile.lef
TILE_SLOW_LIB      = build/dem_tile/views/dem_tile_slow.lib
TIMING_MODES       = func shift capture bist
TIMING_CORNERS     = slow fast

# ============================================================================
# Netlists and parasitics of each level
# ============================================================================
# The routed netlist and SPEF once the level has them. Until then both are
# written from the placed database, with the router's wire estimate.
level_netlist = $(if $(wildcard $(1)/6_final.v),$(1)/6_final.v,$(CHECKS_DIR)/views/$(2)_3_place.v)
level_spef    = $(if $(wildcard $(1)/6_final.spef),$(1)/6_final.spef,$(CHECKS_DIR)/views/$(2)_3_place.spef)

TILE_NETLIST  = $(call level_netlist,$(CHECK_TILE_RESULTS),dem_tile)
TOP_NETLIST   = $(call level_netlist,$(CHECK_TOP_RESULTS),dem_top)
TILE_SPEF     = $(call level_spef,$(CHECK_TILE_RESULTS),dem_tile)
TOP_SPEF      = $(call level_spef,$(CHECK_TOP_RESULTS),dem_top)
FLAT_ESTIMATE = $(if $(and $(wildcard $(CHECK_TILE_RESULTS)/6_final.spef),$(wildcard $(CHECK_TOP_RESULTS)/6_final.spef)),0,1)

VIEWS_ENV = PLATFORM_DIR=$(KIT_DIR) FLOW_HOME=$(FLOW_HOME)

$(CHECKS_DIR)/views/dem_tile_3_place.v $(CHECKS_DIR)/views/dem_tile_3_place.spef &: $(CHECK_TILE_RESULTS)/3_place.odb
	mkdir -p $(@D)
	$(VIEWS_ENV) VIEWS_DB=$< VIEWS_MACRO_LIBS="" \
	  VIEWS_NETLIST=$(CHECKS_DIR)/views/dem_tile_3_place.v \
	  VIEWS_SPEF=$(CHECKS_DIR)/views/dem_tile_3_place.spef \
	  $(TIMER_CMD) tests/placement_views.tcl > $(@D)/dem_tile.log 2>&1 \
	  || { tail -5 $(@D)/dem_tile.log; exit 2; }

$(CHECKS_DIR)/views/dem_top_3_place.v $(CHECKS_DIR)/views/dem_top_3_place.spef &: $(CHECK_TOP_RESULTS)/3_place.odb
	mkdir -p $(@D)
	$(VIEWS_ENV) VIEWS_DB=$< VIEWS_MACRO_LIBS="$(CHECK_SRAM_LIB) $(TILE_SLOW_LIB)" \
	  VIEWS_NETLIST=$(CHECKS_DIR)/views/dem_top_3_place.v \
	  VIEWS_SPEF=$(CHECKS_DIR)/views/dem_top_3_place.spef \
	  $(TIMER_CMD) tests/placement_views.tcl > $(@D)/dem_top.log 2>&1 \
	  || { tail -5 $(@D)/dem_top.log; exit 2; }

.PHONY: own-checks own-checks-negative check-scan check-reset check-xing check-xing-negative \
        check-flat-timing check-skew check-utilization check-slvt check-chains check-ir-drop \
        check-latency check-mbist check-band check-pins check-handoff-sdc handoff-sdc-level \
        repair-census repair-census-negative repair-census-bound-negative \
        power-split power-split-negative check-spares

# ============================================================================
# Scan shift
# ============================================================================
ifeq ($(LEVEL),dem_top)
SCAN_INPUTS = --netlist $(TOP_NETLIST) --chains $(CHECK_TOP_RESULTS)/dem_top.chains \
              --tile-netlist $(TILE_NETLIST) --tile-chains $(CHECK_TILE_RESULTS)/dem_tile.chains \
              --model $(SRAM_MODEL)
else
SCAN_INPUTS = --netlist $(TILE_NETLIST) --chains $(CHECK_TILE_RESULTS)/dem_tile.chains
endif

check-scan: $(TILE_NETLIST) $(if $(filter dem_top,$(LEVEL)),$(TOP_NETLIST))
	SIM_RUN='$(SIM_RUN)' python3 tests/scan_shift.py --level $(LEVEL) $(SCAN_INPUTS) \
	  --work $(CHECKS_DIR)/scan_shift/$(LEVEL)

# ============================================================================
# Four-state reset
# ============================================================================
CHECK_RTL_DIR ?= rtl
CHECK_TB_DIR  ?= tb
RTL_SOURCES  = $(CHECK_RTL_DIR)/dem_pkg.sv \
               $(filter-out $(CHECK_RTL_DIR)/dem_pkg.sv,$(sort $(wildcard $(CHECK_RTL_DIR)/dem_*.sv)))
RTL_MODELS   = $(SRAM_MODEL) $(KIT_CELL_DIR)/asap7sc7p5t_SEQ_RVT_TT_220101.v
RESET_DIR    = $(CHECKS_DIR)/reset

check-reset:
	mkdir -p $(RESET_DIR)
	printf '%s\n' $(RTL_SOURCES) $(RTL_MODELS) tests/reset_x_tb.sv > $(RESET_DIR)/files.f
	SIM_RUN='$(SIM_RUN)' python3 tests/run_sim.py "RESET X" rtl $(RESET_DIR)/files.f reset_x_tb \
	  $(RESET_DIR)/sim.log "RESET X SIM PASS" "RESET X SIM FAIL"

# ============================================================================
# AHB crossing against hresetn
# ============================================================================
# Both halves of the crossing and a register file model, with a transport
# delay on each crossing wire, over 100 hclk phases. Each bad input is the
# slave with one patch of tests/cases, and is caught only when the bench
# ends with its FAIL verdict (run_sim.py exit 1). A patch that no longer
# applies, or a run without a verdict, fails the negative check.
#   ahb_fields_cleared        release 2.0's slave, whose hresetn clears the
#                             access fields while u_xing may still take them
#   ahb_fields_address_phase  fields kept through hresetn but loaded in the
#                             address phase, which a request slower than its
#                             bound can still see
XING_DIR       = $(CHECKS_DIR)/xing
XING_SOURCES   = $(CHECK_RTL_DIR)/dem_sync2.sv $(CHECK_RTL_DIR)/dem_ahb_xing.sv
XING_BAD_CASES = ahb_fields_cleared ahb_fields_address_phase
xing_sim       = SIM_RUN='$(SIM_RUN)' python3 tests/run_sim.py "AHB XING" rtl $(1)/files.f ahb_xing_tb \
                 $(1)/sim.log "AHB XING SIM PASS" "AHB XING SIM FAIL"

check-xing:
	mkdir -p $(XING_DIR)
	printf '%s\n' $(XING_SOURCES) $(CHECK_RTL_DIR)/dem_ahb_slave.sv tests/ahb_xing_tb.sv > $(XING_DIR)/files.f
	$(call xing_sim,$(XING_DIR))

# patch refuses to write through the build link, so the copy goes by stdout
check-xing-negative:
	@missed=0; for case in $(XING_BAD_CASES); do \
	  work=$(XING_DIR)/$$case; rm -rf $$work && mkdir -p $$work; \
	  if ! patch --quiet --reject-file=- -o - $(CHECK_RTL_DIR)/dem_ahb_slave.sv \
	         tests/cases/$$case.patch > $$work/dem_ahb_slave.sv; then \
	    echo "NOT CAUGHT: $$case (the patch does not apply)"; missed=1; continue; fi; \
	  printf '%s\n' $(XING_SOURCES) $$work/dem_ahb_slave.sv tests/ahb_xing_tb.sv > $$work/files.f; \
	  status=0; $(call xing_sim,$$work) > $$work/verdict.log || status=$$?; \
	  if [ $$status -eq 1 ] && grep -qx 'AHB XING SIM FAIL' $$work/sim.log; then \
	    echo "caught: $$case ($$(grep -c '^MISS' $$work/sim.log) MISS lines)"; \
	  else echo "NOT CAUGHT: $$case (exit $$status)"; missed=1; fi; \
	done; exit $$missed

# ============================================================================
# Flat timing and clock skew
# ============================================================================
FLAT_DIR = $(CHECKS_DIR)/flat
FLAT_ENV = PLATFORM_DIR=$(KIT_DIR) FLOW_HOME=$(FLOW_HOME) FLAT_ESTIMATE=$(FLAT_ESTIMATE) \
           FLAT_TOP_NETLIST=$(TOP_NETLIST) FLAT_TILE_NETLIST=$(TILE_NETLIST) \
           FLAT_TOP_SPEF=$(TOP_SPEF) FLAT_TILE_SPEF=$(TILE_SPEF)
FLAT_FLAGS = $(if $(filter 1,$(FLAT_ESTIMATE)),--estimate)

# One session for each mode and corner. A session that stops leaves no
# slack file, and the report then fails.
$(FLAT_DIR)/sessions.done: $(TOP_NETLIST) $(TILE_NETLIST) $(TOP_SPEF) $(TILE_SPEF) \
                           $(wildcard constraints/dem_top*.sdc) tests/flat_timing.tcl
	rm -rf $(FLAT_DIR)/sessions && mkdir -p $(FLAT_DIR)/sessions
	for mode in $(TIMING_MODES); do for corner in $(TIMING_CORNERS); do \
	  $(FLAT_ENV) FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_SDC_DIR=constraints \
	    FLAT_OUT=$(FLAT_DIR)/sessions $(TIMER_CMD) tests/flat_timing.tcl \
	    > $(FLAT_DIR)/sessions/$${mode}_$$corner.log 2>&1 \
	    || tail -3 $(FLAT_DIR)/sessions/$${mode}_$$corner.log; \
	done; done
	touch $@

check-flat-timing: $(FLAT_DIR)/sessions.done
	python3 tests/flat_report.py timing $(FLAT_DIR)/sessions --modes $(TIMING_MODES) \
	  --corners $(TIMING_CORNERS) $(FLAT_FLAGS)

check-skew: $(FLAT_DIR)/sessions.done
	python3 tests/flat_report.py skew $(FLAT_DIR)/sessions --mode func \
	  --corners $(TIMING_CORNERS) $(FLAT_FLAGS)

# ============================================================================
# Utilization, SLVT share and chain lengths
# ============================================================================
# The tile is sized at the floorplan, so its target applies there.
ifeq ($(LEVEL),dem_top)
UTIL_LEFS   = $(KIT_LEFS) $(CHECK_SRAM_LEF) $(CHECK_TILE_LEF)
UTIL_TARGET =
else
UTIL_LEFS   = $(KIT_LEFS)
UTIL_TARGET = --target 54 --tolerance 1
endif
LEVEL_RESULTS = build/$(LEVEL)/results/$(PLATFORM)/$(LEVEL)/base
UTIL_STAGES   = floorplan=$(LEVEL_RESULTS)/2_floorplan.def placed=$(LEVEL_RESULTS)/3_place.def \
                $(if $(wildcard $(LEVEL_RESULTS)/6_final.def),final=$(LEVEL_RESULTS)/6_final.def)

check-utilization:
	python3 tests/design_figures.py utilization $(LEVEL) --lef $(UTIL_LEFS) \
	  --stage $(UTIL_STAGES) $(UTIL_TARGET)

check-slvt: $(TILE_NETLIST) $(TOP_NETLIST)
	python3 tests/design_figures.py slvt --tile $(TILE_NETLIST) --top $(TOP_NETLIST) --limit 35

check-chains:
	python3 tests/design_figures.py chains --tile $(CHECK_TILE_RESULTS)/dem_tile.chains \
	  --top $(CHECK_TOP_RESULTS)/dem_top.chains --limit 256 --spread 4

# ============================================================================
# IR drop and latency
# ============================================================================
IR_TOP_REPORT ?= build/signoff/dem_top/report.json

check-ir-drop:
	python3 tests/signoff_figures.py ir build/signoff/dem_tile/report.json \
	  $(IR_TOP_REPORT) --peak 2.4 --over 3.0

# The workload run of the testbench on the RTL, unless LATENCY_SOURCE names
# a sign-off report.json or another run's log.
BENCH_SOURCES  = $(RTL_SOURCES) $(RTL_MODELS) $(CHECK_TB_DIR)/dem_model_pkg.sv $(CHECK_TB_DIR)/dem_ahb_master.sv \
                 $(CHECK_TB_DIR)/dem_jtag_driver.sv $(CHECK_TB_DIR)/dem_tb.sv
LATENCY_DIR    = $(CHECKS_DIR)/latency
LATENCY_SOURCE ?= $(LATENCY_DIR)/workload.log

$(LATENCY_DIR)/workload.log: $(BENCH_SOURCES)
	mkdir -p $(LATENCY_DIR)
	printf '%s\n' $(BENCH_SOURCES) > $(LATENCY_DIR)/files.f
	SIM_RUN='$(SIM_RUN)' python3 tests/run_sim.py "WORKLOAD RUN" rtl $(LATENCY_DIR)/files.f dem_tb \
	  $@ "BENCH PASS" "BENCH FAIL" +test=workload || true

check-latency: $(LATENCY_SOURCE)
	python3 tests/signoff_figures.py latency $(LATENCY_SOURCE) --latency 9 --spread 0

# ============================================================================
# Memory BIST on the final netlist
# ============================================================================
MBIST_DIR   = $(CHECKS_DIR)/mbist
MBIST_BENCH = $(SRAM_MODEL) $(CHECK_RTL_DIR)/dem_pkg.sv $(CHECK_TB_DIR)/dem_model_pkg.sv $(CHECK_TB_DIR)/dem_ahb_master.sv \
              $(CHECK_TB_DIR)/dem_jtag_driver.sv $(CHECK_TB_DIR)/dem_tb.sv

$(MBIST_DIR)/files.f: $(TOP_NETLIST) $(TILE_NETLIST) tests/kit_cells.py
	mkdir -p $(MBIST_DIR)
	python3 -B -c 'import sys; sys.path.insert(0, "tests"); import kit_cells; \
	  print("\n".join(kit_cells.write_models(sys.argv[1:3], sys.argv[3], sys.argv[4])))' \
	  $(TOP_NETLIST) $(TILE_NETLIST) $(KIT_CELL_DIR) $(MBIST_DIR) > $@.tmp
	printf '%s\n' $(TOP_NETLIST) $(TILE_NETLIST) $(MBIST_BENCH) >> $@.tmp
	mv $@.tmp $@

# Until the top is routed the placed netlists are simulated, and the check
# fails after the run, since the final netlist is what it signs off.
check-mbist: $(MBIST_DIR)/files.f
	SIM_RUN='$(SIM_RUN)' python3 tests/run_sim.py "MBIST RUN" gate $< dem_tb \
	  $(MBIST_DIR)/mbist.log "BENCH PASS" "BENCH FAIL" +test=mbist
	$(if $(wildcard $(CHECK_TOP_RESULTS)/6_final.v),@echo "MBIST FINAL PASS", \
	  @echo "MBIST FINAL FAIL: the top has no final netlist yet, its placed one passed"; exit 2)

# ============================================================================
# West selection wires in the band
# ============================================================================
# Each west tile's selection must cross its row's east tile on M6 inside
# the band. A route that does so holds at least 70% of its length there:
# 114.2 um over the tile against at most 9.2 um of channel, 5.4 um into the
# east strip and 33.2 um up or down to its row's output register.
BAND_LEAST = 0.7

check-band:
	mkdir -p $(CHECKS_DIR)
	python3 tests/check_band.py $(CHECK_TOP_RESULTS)/6_final.def $(CHECK_TILE_LEF) \
	  --least $(BAND_LEAST) --report $(CHECKS_DIR)/band.txt

# ============================================================================
# Pin order of both routed levels
# ============================================================================
# Each routed DEF must hold exactly the ports of its committed pin order, on
# the same layers and within 1 nm. Both levels are compared before the
# target fails.
PIN_ORDER_TILE = doc/pins/dem_tile_pins.csv
PIN_ORDER_TOP  = doc/pins/dem_top_pins.csv

check-pins:
	status=0; \
	python3 tests/check_floorplan.py tile $(CHECK_TILE_RESULTS)/6_final.def flow/dem_tile/config.mk \
	  $(KIT_LEFS) --pin-order $(PIN_ORDER_TILE) --pins-only || status=$$?; \
	python3 tests/check_floorplan.py top $(CHECK_TOP_RESULTS)/6_final.def flow/dem_top/config.mk \
	  $(KIT_LEFS) --pin-order $(PIN_ORDER_TOP) --pins-only || status=$$?; \
	exit $$status

# ============================================================================
# Stand-alone constraints of the hand-off
# ============================================================================
# Each mode and corner of a level is timed twice in OpenROAD on the
# handed-off netlist and parasitics: with the project's mode SDC and with
# the stand-alone SDC written from it. The worst setup and hold slack of
# every port must agree within 0.5 ps, and the stand-alone SDC may source
# nothing nor name a reference pin. A session that stops leaves no table,
# and the comparison then fails. The top takes the tile and the SRAM by
# their LEF and Liberty views.
HANDOFF_SDC_DIR    = $(CHECKS_DIR)/handoff_sdc
HANDOFF_SDC_LIMIT  = 0.5
HANDOFF_SDC_TABLES = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(VIEWS_CORNERS), \
                       $(HANDOFF_SDC_DIR)/$(LEVEL)/project_$(mode)_$(corner).txt \
                       $(HANDOFF_SDC_DIR)/$(LEVEL)/standalone_$(mode)_$(corner).txt))

# $(call port_slacks,LEVEL,CORNER,SDC,TABLE), logged beside the table
port_slacks = $(VIEWS_ENV) SLACK_DESIGN=$(1) SLACK_CORNER=$(2) \
              SLACK_NETLIST=$(HANDOFF_DIR)/$(1)/$(1).v SLACK_SPEF=$(HANDOFF_DIR)/$(1)/$(1)_$(2).spef \
              SLACK_LEFS="$(KIT_TECH_LEF) $(KIT_LEFS) $(if $(filter dem_top,$(1)),$(CHECK_SRAM_LEF) $(CHECK_TILE_LEF))" \
              SLACK_MACRO_LIBS="$(if $(filter dem_top,$(1)),$(CHECK_SRAM_LIB) build/dem_tile/views/dem_tile_$(2).lib)" \
              SLACK_SDC=$(3) SLACK_OUT=$(4) $(OPEN_TIMER_CMD) tests/port_slacks.tcl > $(basename $(4)).log 2>&1 \
              || tail -3 $(basename $(4)).log

# Mode and corner of a table, from the stem MODE_CORNER of its name
stem_mode   = $(firstword $(subst _, ,$(1)))
stem_corner = $(lastword $(subst _, ,$(1)))

handoff-sdc-level:
	rm -rf $(HANDOFF_SDC_DIR)/$(LEVEL) && mkdir -p $(HANDOFF_SDC_DIR)/$(LEVEL)
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory -j $(OPEN_TIMER_JOBS) LEVEL=$(LEVEL) $(HANDOFF_SDC_TABLES); \
	echo "handoff sdc: $(words $(HANDOFF_SDC_TABLES)) sessions of $(LEVEL), $(OPEN_TIMER_JOBS) at once, $$(( $$(date +%s) - start )) s"
	python3 tests/compare_port_slacks.py $(HANDOFF_SDC_DIR)/$(LEVEL) --modes $(HANDOFF_MODES) \
	  --corners $(VIEWS_CORNERS) --level $(LEVEL) --sdc-dir $(LEVEL_HANDOFF) --limit $(HANDOFF_SDC_LIMIT)

$(HANDOFF_SDC_DIR)/$(LEVEL)/project_%.txt:
	@$(call port_slacks,$(LEVEL),$(call stem_corner,$*),constraints/$(LEVEL)_$(call stem_mode,$*).sdc,$@)

$(HANDOFF_SDC_DIR)/$(LEVEL)/standalone_%.txt:
	@$(call port_slacks,$(LEVEL),$(call stem_corner,$*),$(LEVEL_HANDOFF)/$(LEVEL)_$*.sdc,$@)

check-handoff-sdc:
	status=0; \
	$(MAKE) --no-print-directory LEVEL=dem_tile handoff-sdc-level || status=1; \
	$(MAKE) --no-print-directory LEVEL=dem_top handoff-sdc-level || status=1; \
	exit $$status

# ============================================================================
# Repair census of the top
# ============================================================================
# The census reads the stage DEFs and the synthesized netlist as they are:
# a missing file fails it, and the DEFs are not written anew from the
# databases here.
#
# The bound is release 1.2's count of 9,063 cells added by the top's
# layout. That count held the 728 cells of the ECO cones, which synthesis
# now writes and the census no longer counts. It replaces release 1.1's bound
# of 7,250 (half of run 13's 14,492, rounded up), which release 1.1 lists
# as missed. Taps, fill, decap and spare cells are not counted, and the
# spares are a step of their own in the report.
CENSUS_FILE    = $(CHECKS_DIR)/repair_census.txt
CENSUS_NETLIST = build/dem_top/synth/dem_top.v
CENSUS_MOST    = 9063

repair-census:
	python3 tests/repair_census.py --most $(CENSUS_MOST) --out $(CENSUS_FILE) \
	  $(CHECK_TOP_RESULTS) $(CENSUS_NETLIST)

# The census refuses a cell whose name no step of the flow gives (exit 2),
# which is what it must do with this copy.
repair-census-negative:
	python3 tests/bad_inputs.py odd-prefix $(CHECK_TOP_RESULTS) $(NEGATIVE_DIR)/census
	status=0; python3 tests/repair_census.py $(NEGATIVE_DIR)/census $(CENSUS_NETLIST) \
	  > $(NEGATIVE_DIR)/census.log 2>&1 || status=$$?; cat $(NEGATIVE_DIR)/census.log; \
	if [ $$status -eq 2 ] && grep -q 'no step of the flow gives' $(NEGATIVE_DIR)/census.log; then \
	  echo "caught: census-odd-prefix"; else echo "NOT CAUGHT: census-odd-prefix (exit $$status)"; exit 1; fi

# A copy of the top with the bound's number of hold buffers and one more
# added to its final DEF must fail the bound (exit 1), whatever the layout
# had added before.
repair-census-bound-negative:
	mkdir -p $(NEGATIVE_DIR)
	python3 tests/bad_inputs.py extra-holds $(CHECK_TOP_RESULTS) $$(( $(CENSUS_MOST) + 1 )) \
	  $(NEGATIVE_DIR)/census_bound
	status=0; python3 tests/repair_census.py --most $(CENSUS_MOST) $(NEGATIVE_DIR)/census_bound \
	  $(CENSUS_NETLIST) > $(NEGATIVE_DIR)/census_bound.log 2>&1 || status=$$?; \
	tail -1 $(NEGATIVE_DIR)/census_bound.log; \
	if [ $$status -eq 1 ] && grep -q 'over the bound of $(CENSUS_MOST)$$' $(NEGATIVE_DIR)/census_bound.log; then \
	  echo "caught: census-bound"; else echo "NOT CAUGHT: census-bound (exit $$status)"; exit 1; fi

# ============================================================================
# Spare cells of a level
# ============================================================================
# The routed level against the flow's spare list: every standard cell within
# 20 um of a spare of each type, centre to centre, the ties and the clock of
# the spare flops, and the area share, which is reported only.
SPARE_REACH = 20

check-spares:
	python3 tests/check_spares.py --reach $(SPARE_REACH) --report $(CHECKS_DIR)/spares_$(LEVEL).txt \
	  $(LEVEL_RESULTS)/6_final.def $(LEVEL_RESULTS)/spares.csv $(KIT_LEFS)

# ============================================================================
# Power of the top by cell group
# ============================================================================
# The split reads the sign-off's own power run of the top, not a power
# analysis of its own. Each tile counts at the power of the tile's own
# run. A top run made with --only counted the tiles at 0 mW, and the
# split then adds them.
POWER_TOP_RUN     ?= build/signoff/dem_top
POWER_TILE_REPORT ?= build/signoff/dem_tile/report.json
POWER_SPLIT_FILE   = $(CHECKS_DIR)/power_split.txt
POWER_CONFIG      ?= signoff/dem_top.toml
POWER_SPLIT_INPUTS = $(POWER_TILE_REPORT) $(CHECK_TOP_RESULTS) $(CENSUS_NETLIST) $(POWER_CONFIG)

power-split:
	python3 tests/power_split.py --out $(POWER_SPLIT_FILE) $(POWER_TOP_RUN) $(POWER_SPLIT_INPUTS)

# A power run whose instance table has a row cut short must be refused (exit 2).
power-split-negative:
	mkdir -p $(NEGATIVE_DIR)
	python3 tests/bad_inputs.py cut-power-row $(POWER_TOP_RUN) $(NEGATIVE_DIR)/power_run
	status=0; python3 tests/power_split.py $(NEGATIVE_DIR)/power_run $(POWER_SPLIT_INPUTS) \
	  > $(NEGATIVE_DIR)/power_split.log 2>&1 || status=$$?; cat $(NEGATIVE_DIR)/power_split.log; \
	if [ $$status -eq 2 ] && grep -q 'line not understood' $(NEGATIVE_DIR)/power_split.log; then \
	  echo "caught: power-split-cut-row"; else echo "NOT CAUGHT: power-split-cut-row (exit $$status)"; exit 1; fi

# ============================================================================
# Every check
# ============================================================================
# Every check runs even when an earlier one fails, and the summary lists
# the failures. check-pins compares the routed pins with the committed pin
# order (the tile's from run 12, the top's from the release 1.1 flow).
OWN_CHECKS = check-scan-tile check-scan-top check-reset check-xing check-flat-timing check-skew \
             check-utilization-tile check-utilization-top check-slvt check-chains \
             check-ir-drop check-latency check-mbist check-band check-pins repair-census \
             check-handoff-sdc check-spares-tile check-spares-top check-survivors

own-checks:
	@failed=""; for target in $(OWN_CHECKS); do \
	  echo "== $$target"; \
	  $(MAKE) --no-print-directory $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "OWN CHECKS FAIL:$$failed"; exit 1; fi; \
	echo "OWN CHECKS PASS"

# ============================================================================
# Negative runs
# ============================================================================
# Each check is run on a faulty copy of one input, made here under
# build/checks/negative, and must report a miss (exit 1). A check that
# cannot run (exit 2) does not count as caught.
NEGATIVE_DIR = $(CHECKS_DIR)/negative
expect_miss  = status=0; $(1) || status=$$?; \
               if [ $$status -eq 1 ]; then echo "caught: $(2)"; \
               else echo "NOT CAUGHT: $(2) (exit $$status)"; echo $(2) >> $(NEGATIVE_DIR)/missed; fi

own-checks-negative: $(TILE_NETLIST) $(TOP_NETLIST)
	rm -rf $(NEGATIVE_DIR) && mkdir -p $(NEGATIVE_DIR)

	@echo "== scan shift, two cells of a chain file swapped"
	python3 tests/bad_inputs.py swap-cells $(CHECK_TILE_RESULTS)/dem_tile.chains $(NEGATIVE_DIR)/swapped.chains
	$(call expect_miss,SIM_RUN='$(SIM_RUN)' python3 tests/scan_shift.py --level dem_tile \
	  --netlist $(TILE_NETLIST) --chains $(NEGATIVE_DIR)/swapped.chains \
	  --work $(NEGATIVE_DIR)/scan_swapped,scan-swapped-cells)

	@echo "== scan shift, one scan input cut"
	python3 tests/bad_inputs.py cut-scan $(TILE_NETLIST) $(CHECK_TILE_RESULTS)/dem_tile.chains $(NEGATIVE_DIR)/cut.v
	$(call expect_miss,SIM_RUN='$(SIM_RUN)' python3 tests/scan_shift.py --level dem_tile \
	  --netlist $(NEGATIVE_DIR)/cut.v --chains $(CHECK_TILE_RESULTS)/dem_tile.chains \
	  --work $(NEGATIVE_DIR)/scan_cut,scan-cut-connection)

	@echo "== reset, sel_capture without its reset value"
	python3 tests/bad_inputs.py drop-reset rtl/dem_out_regs.sv $(NEGATIVE_DIR)/reset/dem_out_regs.sv
	printf '%s\n' $(patsubst rtl/dem_out_regs.sv,$(NEGATIVE_DIR)/reset/dem_out_regs.sv,$(RTL_SOURCES)) \
	  $(RTL_MODELS) tests/reset_x_tb.sv > $(NEGATIVE_DIR)/reset/files.f
	$(call expect_miss,SIM_RUN='$(SIM_RUN)' python3 tests/run_sim.py "RESET X" rtl \
	  $(NEGATIVE_DIR)/reset/files.f reset_x_tb $(NEGATIVE_DIR)/reset/sim.log \
	  "RESET X SIM PASS" "RESET X SIM FAIL",reset-removed)

	@echo "== AHB crossing, slaves that change the access fields early"
	status=0; $(MAKE) --no-print-directory check-xing-negative > $(NEGATIVE_DIR)/xing.log 2>&1 || status=$$?; \
	cat $(NEGATIVE_DIR)/xing.log; [ $$status -eq 0 ] || echo xing-bad-slaves >> $(NEGATIVE_DIR)/missed

	@echo "== flat timing, dac_clk at 300 ps"
	python3 tests/bad_inputs.py slow-clock constraints $(NEGATIVE_DIR)/constraints
	$(FLAT_ENV) FLAT_MODE=func FLAT_CORNER=slow FLAT_SDC_DIR=$(NEGATIVE_DIR)/constraints \
	  FLAT_OUT=$(NEGATIVE_DIR)/flat $(TIMER_CMD) tests/flat_timing.tcl \
	  > $(NEGATIVE_DIR)/flat.log 2>&1 || tail -3 $(NEGATIVE_DIR)/flat.log
	$(call expect_miss,python3 tests/flat_report.py timing $(NEGATIVE_DIR)/flat \
	  --modes func --corners slow,flat-timing-fast-clock)

	@echo "== clock skew, the tiles' clock input wire at 1000 times its resistance"
	python3 tests/bad_inputs.py resistive-clock $(TILE_SPEF) $(NEGATIVE_DIR)/resistive_clock.spef
	$(FLAT_ENV) FLAT_TILE_SPEF=$(NEGATIVE_DIR)/resistive_clock.spef FLAT_MODE=func FLAT_CORNER=slow \
	  FLAT_SDC_DIR=constraints FLAT_OUT=$(NEGATIVE_DIR)/skew $(TIMER_CMD) tests/flat_timing.tcl \
	  > $(NEGATIVE_DIR)/skew.log 2>&1 || tail -3 $(NEGATIVE_DIR)/skew.log
	$(call expect_miss,python3 tests/flat_report.py skew $(NEGATIVE_DIR)/skew --mode func \
	  --corners slow $(FLAT_FLAGS),skew-resistive-tile-clock)

	@echo "== utilization, the tile's floorplan without its upper rows"
	python3 tests/bad_inputs.py shrink-core $(CHECK_TILE_RESULTS)/2_floorplan.def $(NEGATIVE_DIR)/2_floorplan.def
	$(call expect_miss,python3 tests/design_figures.py utilization dem_tile --lef $(KIT_LEFS) \
	  --stage floorplan=$(NEGATIVE_DIR)/2_floorplan.def --target 54 --tolerance 1,utilization-small-core)

	@echo "== SLVT share, every RVT tile cell made SLVT"
	python3 tests/bad_inputs.py slvt $(TILE_NETLIST) $(NEGATIVE_DIR)/slvt_tile.v
	$(call expect_miss,python3 tests/design_figures.py slvt --tile $(NEGATIVE_DIR)/slvt_tile.v \
	  --top $(TOP_NETLIST) --limit 35,slvt-share)

	@echo "== chain lengths, ten flops moved between tile chains"
	python3 tests/bad_inputs.py long-chain $(CHECK_TILE_RESULTS)/dem_tile.chains $(NEGATIVE_DIR)/long.chains
	$(call expect_miss,python3 tests/design_figures.py chains --tile $(NEGATIVE_DIR)/long.chains \
	  --top $(NEGATIVE_DIR)/long.chains --limit 256 --spread 4,chain-lengths)

	@echo "== IR drop, tile 0.6 % and top 1.9 %"
	python3 tests/bad_inputs.py ir-report 0.6 $(NEGATIVE_DIR)/ir/dem_tile.json
	python3 tests/bad_inputs.py ir-report 1.9 $(NEGATIVE_DIR)/ir/dem_top.json
	$(call expect_miss,python3 tests/signoff_figures.py ir $(NEGATIVE_DIR)/ir/dem_tile.json \
	  $(NEGATIVE_DIR)/ir/dem_top.json --peak 2.4 --over 3.0,ir-drop-sum)

	@echo "== latency, a workload log with 10 cycles"
	python3 tests/bad_inputs.py late-log $(NEGATIVE_DIR)/workload.log
	$(call expect_miss,python3 tests/signoff_figures.py latency $(NEGATIVE_DIR)/workload.log \
	  --latency 9 --spread 0,latency)

	@echo "== MBIST, an SRAM model with one bit stuck at 1"
	@echo "   (a faulty copy of the model: the bench's own planted-fault plusargs"
	@echo "   tell it which SRAMs to expect failing, so they can't serve here)"
	$(MAKE) --no-print-directory $(MBIST_DIR)/files.f
	python3 tests/bad_inputs.py stuck-sram $(SRAM_MODEL) $(NEGATIVE_DIR)/mbist/fakeram7_256x32.sv
	sed 's|^$(SRAM_MODEL)$$|$(NEGATIVE_DIR)/mbist/fakeram7_256x32.sv|' $(MBIST_DIR)/files.f \
	  > $(NEGATIVE_DIR)/mbist/files.f
	grep -qx '$(NEGATIVE_DIR)/mbist/fakeram7_256x32.sv' $(NEGATIVE_DIR)/mbist/files.f
	$(call expect_miss,SIM_RUN='$(SIM_RUN)' python3 tests/run_sim.py "MBIST RUN" gate \
	  $(NEGATIVE_DIR)/mbist/files.f dem_tb $(NEGATIVE_DIR)/mbist.log "BENCH PASS" "BENCH FAIL" \
	  +test=mbist,mbist-stuck-sram)

	@echo "== band, every M6 wire of the routed top moved to M4"
	python3 tests/bad_inputs.py lower-band $(CHECK_TOP_RESULTS)/6_final.def $(NEGATIVE_DIR)/lowered.def
	$(call expect_miss,python3 tests/check_band.py $(NEGATIVE_DIR)/lowered.def $(CHECK_TILE_LEF) \
	  --least $(BAND_LEAST),band)

	@echo "== pin order, one selection pin of the routed top moved to the west edge"
	python3 tests/cases/move_pin.py $(CHECK_TOP_RESULTS)/6_final.def $(NEGATIVE_DIR)/moved_pin.def 'sel_data[5]' west
	$(call expect_miss,python3 tests/check_floorplan.py top $(NEGATIVE_DIR)/moved_pin.def \
	  flow/dem_top/config.mk $(KIT_LEFS) --pin-order $(PIN_ORDER_TOP) --pins-only,pin-order-moved)

	@echo "== spares, one group of the tile's final DEF removed"
	python3 tests/cases/drop_spare_group.py $(CHECK_TILE_RESULTS)/6_final.def $(NEGATIVE_DIR)/no_spare_group.def g12
	$(call expect_miss,python3 tests/check_spares.py $(NEGATIVE_DIR)/no_spare_group.def \
	  $(CHECK_TILE_RESULTS)/spares.csv $(KIT_LEFS),spares-missing-group)

	@echo "== repair census, the bound's number of hold buffers and one more added to the final top"
	$(MAKE) --no-print-directory repair-census-bound-negative || echo census-bound >> $(NEGATIVE_DIR)/missed

	@echo "== hand-off constraints, one sample input budget of the tile's func mode at SS 5 ps later"
	python3 tests/bad_inputs.py late-budget $(HANDOFF_DIR)/dem_tile/dem_tile_func_slow.sdc \
	  $(NEGATIVE_DIR)/handoff_sdc/dem_tile_func_slow.sdc
	{ $(call port_slacks,dem_tile,slow,constraints/dem_tile_func.sdc,$(NEGATIVE_DIR)/handoff_sdc/project_func_slow.txt); } & \
	{ $(call port_slacks,dem_tile,slow,$(NEGATIVE_DIR)/handoff_sdc/dem_tile_func_slow.sdc,$(NEGATIVE_DIR)/handoff_sdc/standalone_func_slow.txt); } & \
	wait
	$(call expect_miss,python3 tests/compare_port_slacks.py $(NEGATIVE_DIR)/handoff_sdc --modes func \
	  --corners slow --level dem_tile --sdc-dir $(NEGATIVE_DIR)/handoff_sdc --limit $(HANDOFF_SDC_LIMIT),handoff-sdc-late-budget)

	@if [ -s $(NEGATIVE_DIR)/missed ]; then \
	  echo "OWN CHECKS NEGATIVE FAIL: not caught: $$(tr '\n' ' ' < $(NEGATIVE_DIR)/missed)"; exit 1; fi
	@echo "OWN CHECKS NEGATIVE PASS: every check failed on its bad input"

# ----------------------------------------------------------------------------
# tools.mk  Tool commands of the build
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Executables
# ----------------------------------------------------------------------------
SYNTH_EXE     ?= gatesyn
PNR_EXE       ?= /usr/local/bin/laypnr
SIM_EXE       ?= poppy
EQUIV_EXE     ?= eqcheck

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# tools/synth.tcl reads its inputs from these variables; the Makefile sets
# them per level before calling $(RUN_SYNTH).
RUN_SYNTH      = SYNTH_TOP='$(LEVEL)' \
                 SYNTH_SOURCES='$(RTL_FILES)' \
                 SYNTH_LIBRARY='$(RTL_LIBRARY)' \
                 SYNTH_SDC='$(SDC)' \
                 SYNTH_OUTPUT='$(SYNTH_NETLIST)' \
                 SYNTH_REPORTS='$(SYNTH_DIR)' \
                 SYNTH_THREADS='$(NUM_CORES)' \
                 SYNTH_BLACKBOXES='$(SYNTH_BLACKBOXES)' \
                 SYNTH_MACRO_LIBS='$(SYNTH_MACRO_LIBS)' \
                 $(SYNTH_EXE) tools/synth.tcl

# ----------------------------------------------------------------------------
# Place and route
# ----------------------------------------------------------------------------
# The stock flow runs every step in the place-and-route tool; its databases
# are not readable by openroad, so each stage is also written as DEF.
FLOW_TOOLS     = OPENROAD_EXE=$(PNR_EXE) \
                 BAND_ROUTING_TCL=$(CURDIR)/tools/band_routing.tcl \
                 REPAIR_SETTINGS_TCL=$(CURDIR)/tools/repair_settings.tcl \
                 HOLD_REPAIR_TCL=$(CURDIR)/tools/hold_repair.tcl \
                 CTS_TOOL_ARGS=-latency_as_skew

# Hooks in the router's own commands, sourced by the layout scripts
FLOW_HOOKS     = tools/band_routing.tcl tools/repair_settings.tcl
ifeq ($(LEVEL),dem_top)
FLOW_HOOKS    += tools/hold_repair.tcl
endif
PNR_CMD        = $(PNR_EXE) -exit -no_init -threads $(NUM_CORES)

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------
RUN_EQUIV      = FLOW_HOME=$(FLOW_HOME) bash tools/equiv.sh

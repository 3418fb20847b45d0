# ----------------------------------------------------------------------------
# sources.mk  RTL files of the top
# ----------------------------------------------------------------------------

# The tile and the SRAM model are read for their ports only; both are
# black boxes bound to their Liberty views.
RTL_FILES ?= rtl/dem_pkg.sv \
             $(filter-out rtl/dem_pkg.sv,$(sort $(wildcard rtl/dem_*.sv))) \
             tb/models/fakeram7_256x32.sv

RTL_LIBRARY = rtl

SYNTH_BLACKBOXES = dem_tile fakeram7_256x32
SYNTH_MACRO_LIBS = $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_256x32.lib \
                   build/dem_tile/views/dem_tile_slow.lib

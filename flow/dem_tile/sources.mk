# ----------------------------------------------------------------------------
# sources.mk  RTL of the tile
# ----------------------------------------------------------------------------

# Synthesis reads the package and the top, and finds every other module in
# RTL_LIBRARY by its file name.
RTL_FILES   = rtl/dem_pkg.sv rtl/dem_tile.sv
RTL_LIBRARY = rtl

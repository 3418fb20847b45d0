# ----------------------------------------------------------------------------
# band_routing.tcl  Layers of the west selection nets
# ----------------------------------------------------------------------------

# The router's own per-net layer range. On M5 and M6 alone a net can cross
# a tile only in its open M6 band, and estimates price it on those layers.
set_net_routing -layers M5-M6 [get_nets [lmap net $::band_nets {$net getName}]]

# ----------------------------------------------------------------------------
# tapcell.tcl  Well taps and end caps
# ----------------------------------------------------------------------------

# Taps every 25 um keep each cell within 12.5 um of one, well inside the
# kit's 30 um rule.
tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME)

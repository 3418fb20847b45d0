# ----------------------------------------------------------------------------
# asap7_rc.tcl  Wire estimates with clock nets on M5
# ----------------------------------------------------------------------------

source $::env(PLATFORM_DIR)/setRC.tcl

# The platform prices clock wires at an average of 51 ohm/um. The tree runs
# on M5 and above, which has 19.
set_wire_rc -clock -layer M5

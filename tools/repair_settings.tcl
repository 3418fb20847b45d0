# ----------------------------------------------------------------------------
# repair_settings.tcl  Repair settings of the top kept in its database
# ----------------------------------------------------------------------------

# Timing-driven placement took the buffer off fb_valid, which then met its
# logic straight from the pin. Every port keeps its own buffer.
set_opt_config -keep_port_buffers 1

# ----------------------------------------------------------------------------
# pins.tcl  Tile pins by edge
# ----------------------------------------------------------------------------

source $::env(PROJECT_DIR)/flow/common/band.tcl

# West and east pins stay inside the M6 band, where the top's wires cross
# the neighbouring tile, with a track of room at each end.
set dbu  [[ord::get_db_block] getDbUnitsPerMicron]
set band [tile_band]
set low  [expr {[lindex $band 0] / double($dbu) + 0.5}]
set high [expr {[lindex $band 1] / double($dbu) - 0.5}]

# ----------------------------------------------------------------------------
# West: samples, residuals and control
# ----------------------------------------------------------------------------
set_io_pin_constraint -region left:$low-$high -pin_names {
  sample_valid sample_code* cap_valid cap_tag*
  res_valid res_tag* res_data*
  dem_enable phase_id*
}

# ----------------------------------------------------------------------------
# East: selection
# ----------------------------------------------------------------------------
set_io_pin_constraint -region right:$low-$high -pin_names {sel_data*}

# ----------------------------------------------------------------------------
# North: partial sums
# ----------------------------------------------------------------------------
set_io_pin_constraint -region top:* -pin_names {psum_req psum_index* psum_data*}

# ----------------------------------------------------------------------------
# South: clock, reset and test
# ----------------------------------------------------------------------------
set_io_pin_constraint -region bottom:* -pin_names {
  dac_clk rst_n test_mode scan_en scan_in* scan_out*
}

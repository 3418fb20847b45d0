# ----------------------------------------------------------------------------
# pins.tcl  Pin sides and order of the top
# ----------------------------------------------------------------------------

source $::env(TOP_FLOW_DIR)/geometry.tcl

proc bus {name msb lsb} {
  set bits {}
  for {set i $lsb} {$i <= $msb} {incr i} { lappend bits "${name}\[$i\]" }
  return $bits
}

# west edge: row r takes its two phases of samples and feedback in the gap below SRAM r
for {set r 0} {$r < 4} {incr r} {
  if {$r == 0} {
    set gap_y0 [expr {$core_y0 + 1.0}]
  } else {
    set gap_y0 [expr {$sram_y([expr {$r - 1}]) + $sram_height + $sram_halo + 0.5}]
  }
  set gap_y1 [expr {$sram_y($r) - $sram_halo - 0.5}]
  set names [concat [bus sample_data [expr {28 * $r + 27}] [expr {28 * $r}]] \
                    [bus fb_data [expr {32 * $r + 31}] [expr {32 * $r}]]]
  if {$r == 0} { lappend names sample_valid }
  if {$r == 2} { set names [concat {dac_clk dac_rst_n fb_valid} [bus fb_tag 5 0] $names] }
  set_io_pin_constraint -region [format "left:%.3f-%.3f" $gap_y0 $gap_y1] -pin_names $names -group -order
}

# east edge: the selection of row r faces that row
for {set r 0} {$r < 4} {incr r} {
  set y0 [expr {$row_y($r) - $channel / 2.0}]
  set y1 [expr {$row_y($r) + $tile_height + $channel / 2.0}]
  set_io_pin_constraint -region [format "right:%.3f-%.3f" $y0 $y1] \
    -pin_names [bus sel_data [expr {164 * $r + 163}] [expr {164 * $r}]] -group -order
}
set_io_pin_constraint -region [format "right:%.3f-%.3f" [expr {$array_y1 + 0.5}] [expr {$core_y1 - 0.5}]] \
  -pin_names [concat sel_capture [bus sel_capture_tag 5 0]] -group -order

# south edge: AHB, JTAG, slow clocks and test controls under the west strip
set names [concat ahb_hsel [bus ahb_haddr 15 0] [bus ahb_htrans 1 0] ahb_hwrite [bus ahb_hsize 2 0] \
                  [bus ahb_hwdata 31 0] ahb_hready [bus ahb_hrdata 31 0] ahb_hreadyout ahb_hresp \
                  hclk hresetn jtag_tms jtag_tdi jtag_tdo tck trst_n test_mode scan_en]
set_io_pin_constraint -region [format "bottom:%.3f-%.3f" [expr {$core_x0 + 0.5}] [expr {$column_x(0) + $tile_width / 2.0}]] \
  -pin_names $names -group -order

# scan: tiles of rows 0 and 1 south, rows 2 and 3 north, and the top's own
# chains anywhere on the south edge, next to the ends that the stitching gave them
set tile_chains 0
foreach mterm [[[ord::get_db] findMaster dem_tile] getMTerms] {
  if {[string match {scan_in*} [$mterm getName]]} {
    incr tile_chains
  }
}
set scan_ports [llength [lsearch -all [lmap bterm [$block getBTerms] {$bterm getName}] {scan_in*}]]
set south_scan {}
set north_scan {}
foreach tile {0 1 2 3 4 5 6 7} {
  set lsb [expr {$tile_chains * $tile}]
  set msb [expr {$lsb + $tile_chains - 1}]
  set names [concat [bus scan_in $msb $lsb] [bus scan_out $msb $lsb]]
  if {$tile < 4} {
    lappend south_scan {*}$names
  } else {
    lappend north_scan {*}$names
  }
}
set top_scan [concat [bus scan_in [expr {$scan_ports - 1}] [expr {8 * $tile_chains}]] \
                     [bus scan_out [expr {$scan_ports - 1}] [expr {8 * $tile_chains}]]]
set_io_pin_constraint -region [format "bottom:%.3f-%.3f" [expr {$column_x(0) + $tile_width / 2.0 + 1.0}] [expr {$core_x1 - 0.5}]] \
  -pin_names $south_scan -group -order
set_io_pin_constraint -region [format "top:%.3f-%.3f" [expr {$core_x0 + 0.5}] [expr {$core_x1 - 0.5}]] \
  -pin_names $north_scan -group -order
set_io_pin_constraint -region [format "bottom:%.3f-%.3f" [expr {$core_x0 + 0.5}] [expr {$core_x1 - 0.5}]] \
  -pin_names $top_scan

place_pins -hor_layers $::env(TOP_PIN_LAYER_H) -ver_layers $::env(TOP_PIN_LAYER_V)

# ----------------------------------------------------------------------------
# floorplan.tcl  Tiles, SRAMs, channels and pins of the top
# ----------------------------------------------------------------------------

source $::env(TOP_FLOW_DIR)/geometry.tcl

proc um_box {x0 y0 x1 y1} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
               [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
}

# ============================================================================
# Tiles: row r holds tile 2r west and tile 2r+1 east
# ============================================================================
set tile_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "dem_tile"} { continue }
  if {![regexp {u_tile_(\d+)$} [$inst getName] -> index]} {
    utl::error FLW 901 "Tile [$inst getName] has no index."
  }
  set r [expr {$index / 2}]
  set c [expr {$index % 2}]
  place_macro -macro_name [$inst getName] -location [list $column_x($c) $row_y($r)] -orientation R0 -exact
  $inst setPlacementStatus FIRM
  incr tile_count
}
if {$tile_count != 8} {
  utl::error FLW 902 "Expected 8 tiles, found $tile_count."
}

# ============================================================================
# SRAMs: mirrored so that their pins face the engines and tiles to the east
# ============================================================================
set sram_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram7_256x32"} { continue }
  if {![regexp {u_sram_(\d+)} [$inst getName] -> r]} {
    utl::error FLW 903 "SRAM [$inst getName] has no index."
  }
  place_macro -macro_name [$inst getName] -location [list $sram_x($r) $sram_y($r)] -orientation MY -exact
  $inst setPlacementStatus FIRM
  incr sram_count
}
if {$sram_count != 4} {
  utl::error FLW 904 "Expected 4 SRAMs, found $sram_count."
}

# ============================================================================
# Horizontal channels
# ============================================================================
# The horizontal channels get soft blockages: global placement keeps logic
# out of them, while clock and repair buffers added later may legalize there.
set array_x0 [expr {$column_x(0) - $tile_halo}]
set array_x1 [expr {$column_x(1) + $tile_width + $tile_halo}]
for {set r 0} {$r <= 4} {incr r} {
  if {$r < 4} {
    set top_y $row_y($r)
  } else {
    set top_y $core_y1
  }
  set box [um_box $array_x0 [expr {$top_y - $channel}] $array_x1 $top_y]
  set blockage [odb::dbBlockage_create $block {*}$box]
  $blockage setSoft
}

# ============================================================================
# Pins
# ============================================================================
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

# scan: rows 0 and 1 and the top's own chains south, rows 2 and 3 north
set south_scan {}
set north_scan {}
foreach tile {0 1 2 3} {
  set lsb [expr {18 * $tile}]
  lappend south_scan {*}[bus scan_in [expr {$lsb + 17}] $lsb] {*}[bus scan_out [expr {$lsb + 17}] $lsb]
}
foreach tile {4 5 6 7} {
  set lsb [expr {18 * $tile}]
  lappend north_scan {*}[bus scan_in [expr {$lsb + 17}] $lsb] {*}[bus scan_out [expr {$lsb + 17}] $lsb]
}
lappend south_scan {*}[bus scan_in 159 144] {*}[bus scan_out 159 144]
set_io_pin_constraint -region [format "bottom:%.3f-%.3f" [expr {$column_x(0) + $tile_width / 2.0 + 1.0}] [expr {$core_x1 - 0.5}]] \
  -pin_names $south_scan -group -order
set_io_pin_constraint -region [format "top:%.3f-%.3f" [expr {$core_x0 + 0.5}] [expr {$core_x1 - 0.5}]] \
  -pin_names $north_scan -group -order

place_pins -hor_layers $::env(TOP_PIN_LAYER_H) -ver_layers $::env(TOP_PIN_LAYER_V)

# ----------------------------------------------------------------------------
# floorplan.tcl  Tile outline from the synthesized area
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Cell area and scan growth
# ----------------------------------------------------------------------------
# Every DFFHQN flop becomes the SDFH of the same drive and Vt, and each chain
# gains one DLLx1 lockup latch, so the outline is sized for the scan netlist.
proc master_area {master} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

set cell_area 0.0
set scan_growth 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [master_area $master]}]
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set scan_growth [expr {$scan_growth + [master_area $scan_master] - [master_area $master]}]
    incr flops
  }
}
set lockup_master [$db findMaster DLLx1_ASAP7_75t_L]
set lockup_area [expr {$::env(SCAN_CHAINS) * [master_area $lockup_master]}]
set scan_area [expr {$cell_area + $scan_growth + $lockup_area}]

# ----------------------------------------------------------------------------
# Core and die
# ----------------------------------------------------------------------------
# The core is a rectangle of TILE_ASPECT (height over width) that holds the
# scan netlist at TILE_UTILIZATION; sizes snap to the row and the site.
set row_height 0.270
set site_width 0.054
set margin     $::env(TILE_MARGIN)
set core_area  [expr {$scan_area / $::env(TILE_UTILIZATION)}]
set core_width [expr {sqrt($core_area / $::env(TILE_ASPECT))}]
set core_width [expr {ceil($core_width / $site_width) * $site_width}]
set core_height [expr {$core_area / $core_width}]
set core_height [expr {ceil($core_height / $row_height) * $row_height}]
set die_width  [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]

puts "Tile outline"
puts [format "  cells              %8d" [llength [$block getInsts]]]
puts [format "  flops to scan      %8d" $flops]
puts [format "  cell area          %8.1f um2" $cell_area]
puts [format "  scan flop growth   %8.1f um2" $scan_growth]
puts [format "  lockup latches     %8.1f um2" $lockup_area]
puts [format "  scan netlist       %8.1f um2" $scan_area]
puts [format "  core at %.0f%%       %8.1f um2" [expr {100 * $::env(TILE_UTILIZATION)}] $core_area]
puts [format "  core               %8.3f x %.3f um" $core_width $core_height]
puts [format "  die                %8.3f x %.3f um" $die_width $die_height]
puts [format "  utilization        %8.1f %%" [expr {100 * $scan_area / ($core_width * $core_height)}]]

set ::env(DIE_AREA)  [list 0 0 $die_width $die_height]
set ::env(CORE_AREA) [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
unset -nocomplain ::env(CORE_UTILIZATION)

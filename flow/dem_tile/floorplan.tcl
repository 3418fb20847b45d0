# ----------------------------------------------------------------------------
# floorplan.tcl  Scan netlist area in the fixed outline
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
# Utilization of the fixed core
# ----------------------------------------------------------------------------
lassign $::env(CORE_AREA) core_x0 core_y0 core_x1 core_y1
lassign $::env(DIE_AREA) die_x0 die_y0 die_x1 die_y1
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]

puts "Tile outline"
puts [format "  cells              %8d" [llength [$block getInsts]]]
puts [format "  flops to scan      %8d" $flops]
puts [format "  cell area          %8.1f um2" $cell_area]
puts [format "  scan flop growth   %8.1f um2" $scan_growth]
puts [format "  lockup latches     %8.1f um2" $lockup_area]
puts [format "  scan netlist       %8.1f um2" $scan_area]
puts [format "  core               %8.3f x %.3f um" [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}]]
puts [format "  die                %8.3f x %.3f um" [expr {$die_x1 - $die_x0}] [expr {$die_y1 - $die_y0}]]
puts [format "  utilization        %8.1f %%" [expr {100 * $scan_area / $core_area}]]

# ----------------------------------------------------------------------------
# die.tcl  Derived outline against the fixed one
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} { break }
}
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]

proc round_up {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}

proc master_area {master} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# standard-cell area by strip, counted with the scan flops that replace the
# plain ones after the floorplan
set west_area 0.0
set east_area 0.0
set west_cells 0
set east_cells 0
set scan_growth 0.0
set tiles {}
set srams {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "BLOCK"} {
    if {[$master getName] eq "dem_tile"} { lappend tiles $inst } else { lappend srams $inst }
    continue
  }
  set area [master_area $master]
  set scanned [regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]
  foreach pattern $::env(SCAN_SKIP) {
    if {[string match $pattern [string map {\\ ""} [$inst getName]]]} {
      set scanned 0
    }
  }
  if {$scanned} {
    set scan_master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set growth [expr {[master_area $scan_master] - $area}]
    set area [expr {$area + $growth}]
    set scan_growth [expr {$scan_growth + $growth}]
  }
  if {[regexp {^u_out_regs[./]} [$inst getName]]} {
    set east_area [expr {$east_area + $area}]
    incr east_cells
  } else {
    set west_area [expr {$west_area + $area}]
    incr west_cells
  }
}

set tile_master [[ord::get_db] findMaster dem_tile]
set sram_master [[ord::get_db] findMaster fakeram7_256x32]
set tile_width  [expr {[$tile_master getWidth] / double($dbu)}]
set tile_height [expr {[$tile_master getHeight] / double($dbu)}]
set sram_width  [expr {[$sram_master getWidth] / double($dbu)}]
set sram_height [expr {[$sram_master getHeight] / double($dbu)}]

set channel   $::env(TOP_CHANNEL)
set tile_halo $::env(TOP_MACRO_HALO)
set sram_halo $::env(TOP_MACRO_HALO)
set margin    $::env(TOP_CORE_MARGIN)
set west_util $::env(TOP_WEST_UTILIZATION)
set east_util $::env(TOP_EAST_UTILIZATION)

# array height sets the strip height
set core_height [round_up [expr {4 * $tile_height + 5 * $channel}] $row_height]

# west strip: its logic at the target utilization, plus the SRAMs with their halos
set sram_block [expr {($sram_width + 2 * $sram_halo) * ($sram_height + 2 * $sram_halo)}]
set west_need  [expr {$west_area / $west_util + [llength $srams] * $sram_block}]
set west_width [expr {$west_need / $core_height}]
set west_least [expr {$sram_width + 2 * $sram_halo + $::env(TOP_ENGINE_WIDTH)}]
set west_width [round_up [expr {max($west_width, $west_least)}] [expr {10 * $site_width}]]

# east strip: output registers only
set east_width [expr {$east_area / $east_util / $core_height}]
set east_width [round_up [expr {max($east_width, $::env(TOP_EAST_LEAST))}] [expr {10 * $site_width}]]

set core_width [expr {$west_width + 2 * $tile_halo + 2 * $tile_width + $channel + $east_width}]
set core_width [round_up $core_width $site_width]
set die_width  [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]

set lines [list \
  "derived at the floorplan:" \
  [format "tiles             %d x %.3f x %.3f um" [llength $tiles] $tile_width $tile_height] \
  [format "SRAMs             %d x %.3f x %.3f um, halo %.2f um" [llength $srams] $sram_width $sram_height $sram_halo] \
  [format "west logic        %d cells, %.1f um2" $west_cells $west_area] \
  [format "east logic        %d cells, %.1f um2" $east_cells $east_area] \
  [format "scan growth       %.1f um2 in both strips" $scan_growth] \
  [format "core height       4 x %.3f + 5 x %.2f = %.3f um" $tile_height $channel $core_height] \
  [format "west strip        max(%.1f / %.2f + %d x %.1f, %.1f x %.1f) / %.3f -> %.3f um" \
     $west_area $west_util [llength $srams] $sram_block $west_least $core_height $core_height $west_width] \
  [format "east strip        max(%.1f / %.2f / %.3f, %.2f) -> %.3f um" \
     $east_area $east_util $core_height $::env(TOP_EAST_LEAST) $east_width] \
  [format "core width        %.3f + 2 x %.2f + 2 x %.3f + %.2f + %.3f = %.3f um" \
     $west_width $tile_halo $tile_width $channel $east_width $core_width] \
  [format "die               %.3f x %.3f um (core margin %.2f um)" $die_width $die_height $margin]]
set report [open $::env(REPORTS_DIR)/die_size.txt w]
foreach line $lines {
  puts "die: $line"
  puts $report $line
}
close $report

lassign $::env(DIE_AREA) fixed_x0 fixed_y0 fixed_x1 fixed_y1
set fixed [format "die fixed         %.3f x %.3f um, strips %.3f and %.3f um" \
  [expr {$fixed_x1 - $fixed_x0}] [expr {$fixed_y1 - $fixed_y0}] $::env(TOP_WEST_WIDTH) $::env(TOP_EAST_WIDTH)]
puts "die: $fixed"
set report [open $::env(REPORTS_DIR)/die_size.txt a]
puts $report $fixed
close $report

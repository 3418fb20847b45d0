# ----------------------------------------------------------------------------
# post_cts.tcl  SRAMs and tiles on the tree, then timing repair
# ----------------------------------------------------------------------------

source $::env(TOP_FLOW_DIR)/clock_levels.tcl
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Spare flops onto the leaves of their neighbours
spare_clock_attach

# ============================================================================
# SRAM clock pins
# ============================================================================
# Each SRAM joins the leaf net of the dac_clk tree whose buffer stands
# nearest to its clock pin. Leaves behind a clock gate are passed over: the
# SRAM would be clocked only while that gate is open.
proc ungated_dac_leaf {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [expr {[$bterm getName] eq "dac_clk"}]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return 0
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      return 0
    }
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return 0
    }
    set net [$input getNet]
  }
  return 0
}

set leaf_nets {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  if {[dict exists $leaf_nets [$net getName]]} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      dict set leaf_nets [$net getName] [list $net [$iterm getInst]]
    }
  }
}

foreach iterm $::sram_clock_pins {
  set box [$iterm getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  dict for {name entry} $leaf_nets {
    lassign $entry net buffer
    if {![ungated_dac_leaf $net]} {
      continue
    }
    lassign [$buffer getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  $iterm connect $best
  puts [format "post_cts: %s/clk on %s, %.1f um from its buffer" [[$iterm getInst] getName] \
    [$best getName] [expr {$best_distance / double($dbu)}]]
}

# ============================================================================
# Constraints on the propagated tree
# ============================================================================
# The SDC measures the mean clock arrival only once the tree is marked as
# built, and then takes its port delays from a register near that mean.
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement

# ============================================================================
# Leaf buffers
# ============================================================================
# The leaves are BUFx6f. The SRAM clock pins and the spare flops join leaves
# once the tree is built, and an SRAM pin loads its leaf to about 90 ps of
# slew, so a leaf whose slowest sink sees more than TOP_LEAF_SLEW ps takes
# a BUFx12f.
set upsized 0
foreach inst [$block getInsts] {
  if {![string match clkbuf_leaf_* [$inst getName]] || [[$inst getMaster] getName] ne "BUFx6f_ASAP7_75t_L"} {
    continue
  }
  set worst 0
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      set slew [get_property [get_pins [$iterm getName]] slew_max_rise]
      set worst [expr {max($worst, $slew)}]
    }
  }
  if {$worst > $::env(TOP_LEAF_SLEW)} {
    replace_cell [get_cells [$inst getName]] BUFx12f_ASAP7_75t_L
    incr upsized
  }
}
estimate_parasitics -placement
puts "post_cts: $upsized leaf buffers upsized to BUFx12f"

# ============================================================================
# Tiles against the top's registers, hclk against dac_clk
# ============================================================================
set added [balance_tiles BUFx4f_ASAP7_75t_L 15]
puts "post_cts: $added delay buffers in front of tile clock pins"

# The hclk tree is far shorter than the dac_clk tree, which waits for the
# tiles' insertion. Without the delay the AHB crossing registers miss hold
# by about 250 ps in shift mode.
delay_clock_root hclk dac_clk BUFx4f_ASAP7_75t_L 10
detailed_placement

# Port budgets again, from the registers as now clocked
read_sdc $::env(TOP_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ============================================================================
# Scan chains by clock leaf
# ============================================================================
source $::env(PROJECT_DIR)/flow/common/scan_regroup.tcl
estimate_parasitics -placement

# ============================================================================
# Repair and legalization
# ============================================================================
set ::hold_repair_options {}
if {[info exists ::env(HOLD_REPAIR_TCL)] && $::env(HOLD_REPAIR_TCL) ne ""} {
  source $::env(HOLD_REPAIR_TCL)
}
repair_timing_helper {*}$::hold_repair_options
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# ============================================================================
# Reports
# ============================================================================
source $::env(PROJECT_DIR)/flow/common/report_timing.tcl
report_stage_timing 4_cts
report_clock_levels 4_cts

# ----------------------------------------------------------------------------
# pre_cts.tcl  SRAM clock pins off the tree build
# ----------------------------------------------------------------------------

# The tree builder would give the SRAMs a macro tree of their own, clocked
# well before the registers around them. Their pins leave the clock net
# here and join the register tree in post_cts.tcl.
set block [ord::get_db_block]
set ::sram_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram7_256x32"} {
    continue
  }
  set iterm [$inst findITerm clk]
  lappend ::sram_clock_pins $iterm
  $iterm disconnect
}
puts "pre_cts: [llength $::sram_clock_pins] SRAM clock pins taken off the clock net"

# ============================================================================
# Input registers ahead of the mean
# ============================================================================
# The sample and feedback budgets count from a register near the mean clock
# arrival, whose early clock path meets the input register's late one with
# no common path credited, so a minimum input delay of 0 left about 40 ps of
# hold to pad on every bit. The input registers are built this much ahead
# of the tree instead, well within the port registers' skew limit of 5% of
# the period. The tree builder turns the latency into skew and removes it.
set input_register_pins [get_pins -of_objects [get_cells {u_in_regs.sample_* u_in_regs.fb_*}] \
  -filter "name == CLK"]
set_clock_latency -$::env(TOP_INPUT_CLOCK_LEAD) $input_register_pins
puts "pre_cts: [llength $input_register_pins] input registers asked $::env(TOP_INPUT_CLOCK_LEAD) ps ahead"

# The output registers are built a little behind the tree for the same
# reason: an output budget's minimum delay of 0 counts from the reference
# register's late arrival, and the selection of the east tiles arrives
# over a short wire.
set output_register_pins [get_pins -of_objects [get_cells u_out_regs.*] -filter "name == CLK"]
set_clock_latency $::env(TOP_OUTPUT_CLOCK_LAG) $output_register_pins
puts "pre_cts: [llength $output_register_pins] output registers asked $::env(TOP_OUTPUT_CLOCK_LAG) ps behind"

# Spare flops with a register near leave the tree build and join its leaf
# in post_cts.tcl. The others, in the channels, stay on the root net.
source $::env(PROJECT_DIR)/flow/common/spare_clocks.tcl
spare_clock_detach [expr {$::env(SPARE_CLOCK_REACH) * [$block getDbUnitsPerMicron]}]

# A spare flop beside port registers asks the same latency, so that the
# tree builder puts it on their leaf and not on a leaf of its own.
set spare_lead 0
set spare_lag 0
foreach spare [get_cells spare_*_sdfh] {
  set flop [[ord::get_db_block] findInst [get_full_name $spare]]
  set net [[$flop findITerm CLK] getNet]
  if {$net eq "NULL"} {
    continue
  }
  lassign [$flop getLocation] x y
  set nearest ""
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm getMTerm] eq "NULL" || [[$iterm getMTerm] getName] ne "CLK" || $inst eq $flop} {
      continue
    }
    lassign [$inst getLocation] other_x other_y
    set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest [$inst getName]
      set nearest_distance $distance
    }
  }
  if {[string match u_out_regs.* $nearest]} {
    set_clock_latency $::env(TOP_OUTPUT_CLOCK_LAG) [get_pins [get_full_name $spare]/CLK]
    incr spare_lag
  } elseif {[string match u_in_regs.* $nearest]} {
    set_clock_latency -$::env(TOP_INPUT_CLOCK_LEAD) [get_pins [get_full_name $spare]/CLK]
    incr spare_lead
  }
}
puts "pre_cts: spare flops asked ahead $spare_lead, behind $spare_lag"

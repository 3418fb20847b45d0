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

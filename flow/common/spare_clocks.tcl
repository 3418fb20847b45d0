# ----------------------------------------------------------------------------
# spare_clocks.tcl  Spare flops onto their neighbours' clock leaves
# ----------------------------------------------------------------------------

# A spare flop that has a register of the design within the reach leaves
# the clock net before the tree is built and joins that register's leaf
# once it is built, so that it adds no branch to the tree. Built into the
# tree, the spares of a tile took 7 to 20 clock buffers and 0.06 to 0.20 mW
# more in run 18, by where the tree builder put them. Spare flops with no
# register near (the top's channels) stay on the root net, and the tree
# builder gives them branches of their own.

proc spare_clock_detach {reach} {
  set block [ord::get_db_block]
  set ::spare_clock_partners {}
  foreach flop [$block getInsts] {
    if {![string match spare_*_sdfh [$flop getName]]} {
      continue
    }
    set clock [$flop findITerm CLK]
    lassign [$flop getLocation] x y
    set partner ""
    set partner_distance $reach
    foreach iterm [[$clock getNet] getITerms] {
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] ne "CLK" || [string match spare_* [$inst getName]] ||
          ![string match SDFH* [[$inst getMaster] getName]]} {
        continue
      }
      lassign [$inst getLocation] other_x other_y
      set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
      if {$distance < $partner_distance} {
        set partner $inst
        set partner_distance $distance
      }
    }
    if {$partner ne ""} {
      $clock disconnect
      lappend ::spare_clock_partners [list $flop $partner]
    }
  }
  puts "spare clocks: [llength $::spare_clock_partners] spare flops off the tree build"
}

proc spare_clock_attach {} {
  foreach pair $::spare_clock_partners {
    lassign $pair flop partner
    [$flop findITerm CLK] connect [[$partner findITerm CLK] getNet]
  }
  puts "spare clocks: [llength $::spare_clock_partners] spare flops on their neighbours' leaves"
}

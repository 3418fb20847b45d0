# ----------------------------------------------------------------------------
# spares.tcl  Spare cell groups for metal-only fixes
# ----------------------------------------------------------------------------

# Each group holds one cell of every type below, two tie-low cells and one
# tie-high cell, on two neighbouring rows. The first tie-low cell holds the
# inputs of the first row's gates, the second those of the second row's
# gates and of the flop. The tie-high cell is left open for a fix that needs
# a constant 1.
set ::spare_rows {
  {INVx2 BUFx2 NAND2x1 NOR2x1 AND2x2 OR2x2 XOR2x2 TIELOx1}
  {XNOR2x2 AOI21x1 OAI21x1 AO22x1 SDFHx1 TIELOx1 TIEHIx1}
}
set ::spare_vt L
set ::spare_groups {}

proc spare_master {type} {
  set master [[ord::get_db] findMaster ${type}_ASAP7_75t_$::spare_vt]
  if {$master eq "NULL"} {
    error "spares: no cell ${type}_ASAP7_75t_$::spare_vt"
  }
  return $master
}

# ============================================================================
# Occupied sites
# ============================================================================
# Taps, endcaps, macros and spares already placed are the obstacles. Other
# cells are only globally placed and move aside in detailed placement.
proc spare_obstacles {block row} {
  if {![info exists ::spare_fixed]} {
    set ::spare_fixed {}
    foreach inst [$block getInsts] {
      if {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
        set box [$inst getBBox]
        lappend ::spare_fixed [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
      }
    }
  }
  set box [$row getBBox]
  set taken {}
  foreach span $::spare_fixed {
    lassign $span left right bottom top
    if {$top > [$box yMin] && $bottom < [$box yMax]} {
      lappend taken [list $left $right]
    }
  }
  return $taken
}

# First free x at or after x for a width, within the row, or -1
proc spare_free_x {row taken x width} {
  set box [$row getBBox]
  set site [[$row getSite] getWidth]
  set x0 [$row getOrigin]
  set x0 [lindex $x0 0]
  set x [expr {$x0 + int(ceil(double($x - $x0) / $site)) * $site}]
  if {$x < [$box xMin]} {
    set x [$box xMin]
  }
  set moved 1
  while {$moved} {
    set moved 0
    foreach span $taken {
      lassign $span left right
      if {$x < $right && $x + $width > $left} {
        set x [expr {$x0 + int(ceil(double($right - $x0) / $site)) * $site}]
        set moved 1
      }
    }
  }
  if {$x + $width > [$box xMax]} {
    return -1
  }
  return $x
}

# ============================================================================
# One group
# ============================================================================
# Places the group with its first row on the row nearest to y (in um) and
# its cells centred on x, two neighbouring rows that can take them both,
# searching outwards by row among the rows that reach x. Returns the group's instances.
proc spare_place_group {name x y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set x [expr {round($x * $dbu)}]
  set y [expr {round($y * $dbu)}]

  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] <= $x && $x <= [$box xMax]} {
      lappend rows $row
    }
  }
  set rows [lsort -command {apply {{a b} {
    expr {[lindex [$a getOrigin] 1] - [lindex [$b getOrigin] 1]}}}} $rows]
  set by_distance {}
  for {set i 0} {$i < [llength $rows] - 1} {incr i} {
    set row [lindex $rows $i]
    set next [lindex $rows [expr {$i + 1}]]
    set bottom [lindex [$row getOrigin] 1]
    set top [lindex [$next getOrigin] 1]
    if {$top - $bottom != [[$row getSite] getHeight]} {
      continue
    }
    lappend by_distance [list [expr {abs($bottom + [[$row getSite] getHeight] - $y)}] $row $next]
  }
  set by_distance [lsort -integer -index 0 $by_distance]

  foreach candidate $by_distance {
    lassign $candidate distance first second
    if {$distance > 10 * $dbu} {
      break
    }
    set spots {}
    foreach row [list $first $second] types $::spare_rows {
      set width 0
      foreach type $types {
        incr width [[spare_master $type] getWidth]
      }
      set free [spare_free_x $row [spare_obstacles $block $row] [expr {$x - $width / 2}] $width]
      if {$free < 0 || $free - ($x - $width / 2) > 5 * $dbu} {
        set spots {}
        break
      }
      lappend spots [list $row $free $types]
    }
    if {[llength $spots] == 2} {
      return [spare_build_group $block $name $spots]
    }
  }
  error "spares: no room for group $name near ([expr {$x / $dbu}], [expr {$y / $dbu}])"
}

proc spare_build_group {block name spots} {
  set insts {}
  set counts [dict create]
  set ties {}
  foreach spot $spots {
    lassign $spot row x types
    set y [lindex [$row getOrigin] 1]
    foreach type $types {
      set master [spare_master $type]
      set kind [string tolower [regsub {x[0-9p]+$} $type ""]]
      dict incr counts $kind
      set inst_name "spare_${name}_${kind}"
      if {[dict get $counts $kind] > 1} {
        append inst_name "_[dict get $counts $kind]"
      }
      set inst [odb::dbInst_create $block $master $inst_name]
      $inst setOrient [$row getOrient]
      $inst setLocation $x $y
      $inst setPlacementStatus LOCKED
      set box [$inst getBBox]
      lappend ::spare_fixed [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
      incr x [$master getWidth]
      lappend insts $inst
      if {$kind eq "tielo"} {
        lappend ties $inst
      }
    }
  }

  # Inputs of each row's gates go to that row's tie-low cell, the flop's
  # data, scan input and scan enable to the second one.
  set tie_index 0
  foreach spot $spots {
    lassign $spot row x types
    set tie [lindex $ties $tie_index]
    set net [odb::dbNet_create $block "spare_${name}_tie_$tie_index"]
    [$tie findITerm L] connect $net
    foreach inst $insts {
      if {[$inst getMaster] eq [$tie getMaster]} {
        continue
      }
      set type [regsub {_ASAP7_75t_.*$} [[$inst getMaster] getName] ""]
      if {[lsearch -exact $types $type] < 0} {
        continue
      }
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] ne "SIGNAL"} {
          continue
        }
        if {[$mterm getName] eq "CLK"} {
          continue
        }
        $iterm connect $net
      }
    }
    incr tie_index
  }
  lappend ::spare_groups [list $name $insts]
  return $insts
}

# ============================================================================
# Clock, protection and the list
# ============================================================================
# A spare flop takes the clock net of the nearest register of the design
# within SPARE_CLOCK_REACH um whose clock comes from dac_clk, gated or not,
# so that a fix register runs on the clock of the logic around it. Where no
# such register is near (the channels), it takes the root net of dac_clk.
# Either way it joins before the tree is built, so that the tree builder
# hangs it on a leaf near it and balances it. On the root net alone, the
# tile's spares took 14 clock buffers of their own and 0.21 mW (run 18).
# Gates, ties and tie nets are dont_touch, so that repair, sizing and
# buffering leave them alone; the flops are not, because a dont_touch sink
# stops the tree builder.
proc spare_clock_root {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

proc spare_clock_net {block flop root_net reach} {
  lassign [$flop getLocation] x y
  set best $root_net
  set best_distance $reach
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
      continue
    }
    lassign [$inst getLocation] other_x other_y
    set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
    if {$distance >= $best_distance} {
      continue
    }
    set net [[$inst findITerm CLK] getNet]
    if {$net ne "NULL" && [spare_clock_root $net] eq [$root_net getName]} {
      set best $net
      set best_distance $distance
    }
  }
  return $best
}

proc spare_finish {clock_net_name list_file} {
  set block [ord::get_db_block]
  set clock_net [$block findNet $clock_net_name]
  if {$clock_net eq "NULL"} {
    error "spares: no clock net $clock_net_name"
  }
  set dbu [$block getDbUnitsPerMicron]
  set file [open $list_file w]
  puts $file "instance,cell,group,x,y"
  set area 0
  set count 0
  foreach group $::spare_groups {
    lassign $group name insts
    foreach inst $insts {
      set master [$inst getMaster]
      if {[string match SDFH* [$master getName]]} {
        set net [spare_clock_net $block $inst $clock_net [expr {$::env(SPARE_CLOCK_REACH) * $dbu}]]
        [$inst findITerm CLK] connect $net
        puts "spares: [$inst getName] clocked by [$net getName]"
      } else {
        set_dont_touch [get_cells [$inst getName]]
      }
      lassign [$inst getLocation] x y
      puts $file [format "%s,%s,%s,%.3f,%.3f" [$inst getName] [$master getName] $name \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
      set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
      incr count
    }
  }
  foreach net [$block getNets] {
    if {[string match spare_*_tie_* [$net getName]]} {
      set_dont_touch [get_nets [$net getName]]
    }
  }
  close $file

  # The grid's connections were made before the spares existed
  global_connect
  puts [format "spares: %d groups, %d cells, %.1f um2" [llength $::spare_groups] $count $area]
}

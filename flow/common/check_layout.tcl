# ----------------------------------------------------------------------------
# check_layout.tcl  Constraints, supplies, macros, chains and spares of a stage
# ----------------------------------------------------------------------------

# Constraints that match nothing are only printed while the SDC is read, and
# the caller fails the run on them from its log. Every other check is
# decided here, and the last line gives the verdict.

source [file dirname [info script]]/asap7_libs.tcl
read_asap7_libraries slow
if {[info exists ::env(CHECK_LIBS)]} {
  foreach lib $::env(CHECK_LIBS) {
    read_liberty $lib
  }
}
read_db $::env(CHECK_DB)
read_sdc $::env(CHECK_SDC)

set block [ord::get_db_block]
set failures 0
set spare_reason "spare cells of the list: inputs tied for metal-only fixes, out of the scan chains by design"

proc check_result {name count} {
  if {$count == 0} {
    puts [format "ok    %-28s" $name]
  } else {
    puts [format "FAIL  %-28s %d" $name $count]
    incr ::failures
  }
}

proc check_exempt {name count} {
  puts [format "      %-28s %d  (%s)" $name $count $::spare_reason]
}

proc check_names {names} {
  foreach name [lrange $names 0 9] {
    puts "      $name"
  }
  if {[llength $names] > 10} {
    puts "      ... and [expr {[llength $names] - 10}] more"
  }
}

proc check_stop {text} {
  puts "LAYOUT CHECK ERROR: $text"
  exit 2
}

# ----------------------------------------------------------------------------
# Spare list
# ----------------------------------------------------------------------------
# Exactly the cells that the list names are exempt, and only from the two
# checks below that they fail by design. A list that cannot be read stops
# the check, so that no run passes with nothing exempt.
if {![info exists ::env(CHECK_SPARES)] || $::env(CHECK_SPARES) eq ""} {
  check_stop "no spare list given (CHECK_SPARES)"
}
if {[catch {open $::env(CHECK_SPARES)} file]} {
  check_stop "cannot read the spare list: $file"
}
set lines [split [string trim [read $file]] "\n"]
close $file
if {[lindex $lines 0] ne "instance,cell,group,x,y" || [llength $lines] < 2} {
  check_stop "$::env(CHECK_SPARES) is no spare list (header instance,cell,group,x,y and one row a cell)"
}

set spares [dict create]
set spare_faults {}
foreach line [lrange $lines 1 end] {
  set fields [split $line ","]
  if {[llength $fields] != 5} {
    check_stop "line not understood in $::env(CHECK_SPARES): $line"
  }
  lassign $fields name cell
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    lappend spare_faults "$name is not in the database"
  } elseif {[[$inst getMaster] getName] ne $cell} {
    lappend spare_faults "$name is a [[$inst getMaster] getName], listed as $cell"
  }
  dict set spares $name $cell
}
check_result "spares against the list" [llength $spare_faults]
check_names $spare_faults

# ----------------------------------------------------------------------------
# Unconstrained endpoints
# ----------------------------------------------------------------------------
# The timer lists them pin by pin in a file, under a line that gives their
# number.
set report [file tempfile report_path]
close $report
check_setup -verbose -unconstrained_endpoints > $report_path
set report [open $report_path]
set endpoint_lines [split [read $report] "\n"]
close $report
file delete $report_path

set told 0
set endpoints {}
foreach line $endpoint_lines {
  if {[regexp {There (?:is|are) (\d+) unconstrained endpoint} $line -> count]} {
    set told $count
  } elseif {[regexp {^\s+(\S+)$} $line -> pin]} {
    lappend endpoints $pin
  }
}
if {$told != [llength $endpoints]} {
  check_stop "the timer gave $told unconstrained endpoints and listed [llength $endpoints]"
}

set unconstrained {}
set exempt_pins 0
foreach pin $endpoints {
  set owner [string range $pin 0 [expr {[string last / $pin] - 1}]]
  if {[dict exists $spares $owner]} {
    incr exempt_pins
  } else {
    lappend unconstrained $pin
  }
}
check_result "unconstrained endpoints" [llength $unconstrained]
check_names $unconstrained
check_exempt "spare pins left untimed" $exempt_pins

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------
set open_supplies 0
set open_cells {}
foreach inst [$block getInsts] {
  set open 0
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
      incr open
    }
  }
  if {$open > 0} {
    incr open_supplies $open
    lappend open_cells [$inst getName]
  }
}
check_result "unconnected supply pins" $open_supplies
check_names $open_cells

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
set die [$block getDieArea]
set bad_macros 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {![$inst isPlaced] || [$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] ||
      [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    puts "      macro [$inst getName] unplaced or outside the die"
    incr bad_macros
  }
}
check_result "misplaced macros" $bad_macros

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
# Each chain of the file is traced through the netlist from its scan input:
# every cell must take its SI (or D, for a latch) from the cell before it,
# and the last one must drive the scan output.
if {[info exists ::env(SCAN_CHAIN_FILE)] && $::env(SCAN_CHAIN_FILE) ne ""} {
  # Repair puts buffers (BUF, HB) and pairs of inverters into the chains: a
  # net is followed back through them to the output of the cell before. An
  # odd number of inverters on the way flips the shifted data, so the net is
  # then refused.
  proc scan_source {net} {
    set inversions 0
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver $iterm
        }
      }
      if {$driver eq "" || ![regexp {^(BUF|HB|INV)} [[[$driver getInst] getMaster] getName] kind]} {
        break
      }
      if {$kind eq "INV"} {
        incr inversions
      }
      set net [[[$driver getInst] findITerm A] getNet]
    }
    return [expr {$inversions % 2 == 0 ? $net : "NULL"}]
  }

  set chain_faults 0
  set chained [dict create]
  set file [open $::env(SCAN_CHAIN_FILE)]
  foreach line [split [read $file] "\n"] {
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    set port [lindex $line 0]
    set net [[$block findBTerm "scan_in\[$port\]"] getNet]
    foreach word [lrange $line 1 end] {
      set name [string map {lockup: ""} $word]
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        set inst [$block findInst [string map {\[ \\\[ \] \\\]} $name]]
      }
      if {$inst eq "NULL"} {
        puts "      chain $port: no cell $name"
        incr chain_faults
        break
      }
      set input [$inst findITerm SI]
      if {$input eq "NULL"} {
        set input [$inst findITerm D]
      }
      if {[scan_source [$input getNet]] ne $net} {
        puts "      chain $port: $name does not follow the cell before it"
        incr chain_faults
        break
      }
      set output [$inst findITerm QN]
      if {$output eq "NULL"} {
        set output [$inst findITerm Q]
      }
      set net [$output getNet]
      dict set chained $inst 1
    }
    set port_net [[$block findBTerm "scan_out\[$port\]"] getNet]
    if {[scan_source $port_net] ne $net} {
      puts "      chain $port: last cell does not drive scan_out\[$port\]"
      incr chain_faults
    }
  }
  close $file

  set left_out {}
  set exempt_flops 0
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] && ![string match scan_lockup_* [$inst getName]]} {
      continue
    }
    if {[dict exists $chained $inst]} {
      continue
    }
    if {[dict exists $spares [$inst getName]]} {
      incr exempt_flops
    } else {
      lappend left_out [$inst getName]
    }
  }
  check_result "scan chain breaks" $chain_faults
  check_result "scan cells left out" [llength $left_out]
  check_names $left_out
  check_exempt "spare flops left out" $exempt_flops
}

if {$failures > 0} {
  puts "LAYOUT CHECK FAIL: $failures checks"
  exit 1
}
puts "LAYOUT CHECK PASS"

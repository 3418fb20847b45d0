# ----------------------------------------------------------------------------
# check_layout.tcl  Constraints, supplies, macros and chains of a stage
# ----------------------------------------------------------------------------

# Unconstrained endpoints and constraints that match nothing are only
# printed here; the caller fails the run on them from its log.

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

proc check_result {name count} {
  if {$count == 0} {
    puts [format "ok    %-28s" $name]
  } else {
    puts [format "FAIL  %-28s %d" $name $count]
    incr ::failures
  }
}

# ----------------------------------------------------------------------------
# Unconstrained endpoints
# ----------------------------------------------------------------------------
# check_setup prints their number; the caller fails the run on it.
check_setup -unconstrained_endpoints

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
      incr open_supplies
    }
  }
}
check_result "unconnected supply pins" $open_supplies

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
  # Hold repair puts buffers into the chains: a net is followed back
  # through them to the output of the cell before.
  proc scan_source {net} {
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver $iterm
        }
      }
      if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        break
      }
      set net [[[$driver getInst] findITerm A] getNet]
    }
    return $net
  }

  set chain_faults 0
  set listed 0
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
      incr listed
    }
    # A buffer of the port's own may stand after the last cell
    set port_net [[$block findBTerm "scan_out\[$port\]"] getNet]
    foreach iterm [$port_net getITerms] {
      set buffer_input [[$iterm getInst] findITerm A]
      if {[$iterm isOutputSignal] && $buffer_input ne "NULL" && [$buffer_input getNet] eq $net} {
        set net $port_net
      }
    }
    if {$net ne $port_net} {
      puts "      chain $port: last cell does not drive scan_out\[$port\]"
      incr chain_faults
    }
  }
  close $file

  set scan_flops 0
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] || [string match scan_lockup_* [$inst getName]]} {
      incr scan_flops
    }
  }
  check_result "scan chain breaks" $chain_faults
  check_result "scan cells left out" [expr {$scan_flops - $listed}]
}

if {$failures > 0} {
  puts "LAYOUT CHECK FAIL: $failures checks"
  exit 1
}
puts "LAYOUT CHECK PASS"

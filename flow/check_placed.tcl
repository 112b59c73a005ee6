# ============================================================================
# check_placed.tcl
# CI gate on the globally placed slice
# ============================================================================

# Reads KDIR_ODB with the libraries in KDIR_LIBS and the committed SDC in
# KDIR_SDC. KDIR_CASE, when set, is a Tcl file that damages the design or the
# constraints first, to show that a check fails.

set failures {}

proc fail {message} {
  lappend ::failures $message
  puts "check_placed: FAIL $message"
}

# ----------------------------------------------------------------------------
# Design and constraints
# ----------------------------------------------------------------------------
foreach library $::env(KDIR_LIBS) {
  read_liberty $library
}
read_db $::env(KDIR_ODB)
set block [ord::get_db_block]

# Each object query that finds nothing is counted, unless it asked for -quiet.
set ::unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins} {
  rename ::$command ::check_placed_$command
  proc ::$command {args} [string map [list COMMAND $command] {
    set found [::check_placed_COMMAND {*}$args]
    if {[llength $found] == 0 && "-quiet" ni $args} {
      lappend ::unmatched "COMMAND $args"
    }
    return $found
  }]
}

read_sdc $::env(KDIR_SDC)
if {[info exists ::env(KDIR_CASE)] && $::env(KDIR_CASE) ne ""} {
  puts "check_placed: applying $::env(KDIR_CASE)"
  source $::env(KDIR_CASE)
}

foreach query $::unmatched {
  fail "constraint matches nothing: $query"
}

# ----------------------------------------------------------------------------
# Unconstrained endpoints
# ----------------------------------------------------------------------------
set report [file join [file dirname $::env(KDIR_ODB)] check_placed_setup.rpt]
check_setup -verbose -unconstrained_endpoints -no_clock > $report
set file [open $report]
set text [read $file]
close $file
foreach line [split $text "\n"] {
  if {[regexp {^Warning: There (?:is|are) (\d+) (.*)\.$} $line -> count what]} {
    fail "$count $what"
  }
}
if {[regexp -lineanchor {^\s+(\S+)\s*$} $text]} {
  puts "check_placed: see $report"
}

# OpenSTA does not count a port without a delay as an endpoint, so the
# constraints as read are written out and every port is looked up in them.
set written [file join [file dirname $::env(KDIR_ODB)] check_placed.sdc]
write_sdc -no_timestamp $written
set file [open $written]
set constraints [read $file]
close $file
set covered [dict create]
foreach line [split [string map [list "\\\n" " "] $constraints] "\n"] {
  if {[regexp {^(set_input_delay|set_output_delay|create_clock|set_case_analysis)\M} $line -> command] ||
      [regexp {^(set_max_delay)\M.*-from} $line -> command]} {
    foreach {-> name} [regexp -all -inline {get_ports \{([^\}]+)\}} $line] {
      foreach port $name {
        dict set covered $port 1
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {![dict exists $covered [$bterm getName]]} {
    fail "port [$bterm getName] has no delay, clock, case analysis or bound"
  }
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend macros $inst
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
    fail "macro $name is [$inst getPlacementStatus]"
    continue
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid != 0 || $y % $grid != 0} {
    fail "macro $name is off the manufacturing grid"
  }
  if {[$inst getOrient] ni {R0 MX MY R180}} {
    fail "macro $name is turned [$inst getOrient]"
  }
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMin] < [$box xMax] && [$row_box xMax] > [$box xMin] &&
        [$row_box yMin] < [$box yMax] && [$row_box yMax] > [$box yMin]} {
      fail "macro $name overlaps row [$row getName]"
      break
    }
  }
}
for {set first 0} {$first < [llength $macros]} {incr first} {
  set one [[lindex $macros $first] getBBox]
  for {set second [expr {$first + 1}]} {$second < [llength $macros]} {incr second} {
    set other [[lindex $macros $second] getBBox]
    if {[$one xMin] < [$other xMax] && [$one xMax] > [$other xMin] &&
        [$one yMin] < [$other yMax] && [$one yMax] > [$other yMin]} {
      fail "macros [[lindex $macros $first] getName] and [[lindex $macros $second] getName] overlap"
    }
  }
}
if {[llength $macros] == 0} {
  fail "no macros found"
}

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------
set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr floating
      if {$floating <= 10} {
        fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
}
if {$floating > 10} {
  fail "$floating supply pins in all are not on a supply net"
}
foreach net {VDD VSS} {
  if {[$block findNet $net] eq "NULL"} {
    fail "no $net net"
  } elseif {[catch {check_power_grid -net $net -floorplanning} message]} {
    fail "power grid of $net: $message"
  }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
if {[llength $failures]} {
  puts "check_placed: FAIL, [llength $failures] problems in $::env(KDIR_ODB)"
  exit 1
}
puts "check_placed: PASS, [llength $macros] macros, constraints and supplies clean"
exit 0

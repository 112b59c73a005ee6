# ============================================================================
# clock_report.tcl
# Clock insertion delay and skew at one corner
# ============================================================================

# Run one corner a session, from the repository root:
#   KDIR_ODB=.../4_cts.odb KDIR_SDC=flow/kdir_slice_func.sdc KDIR_CORNER=slow \
#   KDIR_LIBS="..." [KDIR_SPEF=...] openroad -no_splash -exit scripts/clock_report.tcl
# Loading several corners in one session mixes their clock arrivals.

proc fail {message} {
  puts "clock_report: FAIL, $message"
  exit 1
}

foreach name {KDIR_ODB KDIR_SDC KDIR_LIBS KDIR_CORNER} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set corner $::env(KDIR_CORNER)

# Largest number of register clock pins on one net of a built tree
set tree_fanout [expr {[info exists ::env(KDIR_TREE_FANOUT)] ? $::env(KDIR_TREE_FANOUT) : 64}]

# ----------------------------------------------------------------------------
# Design and parasitics
# ----------------------------------------------------------------------------
foreach path [concat $::env(KDIR_LIBS) [list $::env(KDIR_ODB) $::env(KDIR_SDC)]] {
  if {![file isfile $path]} {
    fail "no file $path"
  }
}
foreach library $::env(KDIR_LIBS) {
  read_liberty $library
}
read_db $::env(KDIR_ODB)

if {[info exists ::env(KDIR_SPEF)] && $::env(KDIR_SPEF) ne ""} {
  if {![file isfile $::env(KDIR_SPEF)]} {
    fail "no file $::env(KDIR_SPEF)"
  }
  read_spef $::env(KDIR_SPEF)
  set parasitics "SPEF $::env(KDIR_SPEF)"
} else {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

# The SDC measures its port budgets on the propagated tree only once
# clock_tree_built is set, as in the flow after clock tree synthesis.
set ::clock_tree_built 1
read_sdc $::env(KDIR_SDC)
set_propagated_clock [all_clocks]

# KDIR_CASE names a Tcl file that damages the design first, to show a failure.
if {[info exists ::env(KDIR_CASE)] && $::env(KDIR_CASE) ne ""} {
  source $::env(KDIR_CASE)
}

# Derates are removed, so the figures are the tree's own delays at this corner.
unset_timing_derate

set scale [expr {[sta::unit_scale time] / 1e-12}]
puts "clock_report: $::env(KDIR_ODB) at corner $corner, parasitics $parasitics"

# ----------------------------------------------------------------------------
# Port registers
# ----------------------------------------------------------------------------
# A port register takes D from an input port or drives an output port through
# logic alone. Clock ports and ports held by case analysis are left out.

set inputs {}
foreach port [all_inputs] {
  set pin [sta::get_port_pin $port]
  if {![sta::is_clock_src $pin] && [sta::pin_case_logic_value $pin] eq "X"} {
    lappend inputs $port
  }
}

set registers [dict create]
foreach cell [all_registers -cells] {
  dict set registers [get_full_name $cell] 1
}

set port_registers [dict create]
set ends {}
if {[llength $inputs] > 0} {
  foreach pin [sta::get_fanout -from $inputs -endpoints_only -flat] {
    if {[get_property $pin lib_pin_name] eq "D"} {
      lappend ends $pin
    }
  }
}
if {[llength [all_outputs]] > 0} {
  lappend ends {*}[sta::get_fanin -to [all_outputs] -startpoints_only -flat]
}
foreach pin $ends {
  set cell [get_full_name [$pin instance]]
  if {[dict exists $registers $cell]} {
    dict set port_registers $cell 1
  }
}

# ----------------------------------------------------------------------------
# Arrivals by clock
# ----------------------------------------------------------------------------
proc report_set {label arrivals} {
  set count [llength $arrivals]
  puts "FIGURE ${label}_count $count"
  if {$count == 0} {
    return
  }
  set least [tcl::mathfunc::min {*}$arrivals]
  set most  [tcl::mathfunc::max {*}$arrivals]
  set mean  [expr {[tcl::mathop::+ {*}$arrivals] / $count}]
  puts [format "FIGURE %s_insertion_min_ps %.1f" $label $least]
  puts [format "FIGURE %s_insertion_mean_ps %.1f" $label $mean]
  puts [format "FIGURE %s_insertion_max_ps %.1f" $label $most]
  puts [format "FIGURE %s_skew_ps %.1f" $label [expr {$most - $least}]]
}

# Macros (SRAMs, or the slices at the top) are counted apart from registers.
set macros [dict create]
set macro_arrivals [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  dict set macros [$inst getName] 1
  foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
    if {![sta::is_clock $pin]} {
      continue
    }
    foreach clock [get_property $pin clocks] {
      dict lappend macro_arrivals [get_name $clock] [expr {[get_property $pin arrival_max_rise] * $scale}]
    }
  }
}

set clocks [all_clocks]
if {[llength $clocks] == 0} {
  fail "the SDC defines no clock"
}

set problems 0
foreach clock $clocks {
  set name [get_name $clock]
  if {[get_property $clock is_virtual]} {
    continue
  }

  set arrivals {}
  set port_arrivals {}
  set on_macros [expr {[dict exists $macro_arrivals $name] ? [dict get $macro_arrivals $name] : {}}]
  set loads [dict create]
  foreach pin [all_registers -clock_pins -clock $name] {
    set cell [get_full_name [$pin instance]]
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} {
      fail "no clock arrival at [get_full_name $pin]"
    }
    set arrival [expr {$arrival * $scale}]
    if {[dict exists $macros $cell]} {
      continue
    }
    lappend arrivals $arrival
    if {[dict exists $port_registers $cell]} {
      lappend port_arrivals $arrival
    }
    dict incr loads [get_full_name [get_nets -of_objects $pin]]
  }

  if {[llength $arrivals] == 0} {
    puts "clock_report: FAIL, clock $name reaches no register"
    incr problems
    continue
  }

  # An unbuilt tree leaves whole register banks on one net.
  set widest ""
  set widest_count 0
  dict for {net count} $loads {
    if {$count > $widest_count} {
      set widest $net
      set widest_count $count
    }
  }
  if {$widest_count > $tree_fanout} {
    puts "clock_report: FAIL, clock $name: net $widest drives $widest_count register clock pins\
      (over $tree_fanout), so the tree is not built"
    incr problems
    continue
  }

  puts "clock_report: clock $name, [llength $arrivals] registers, [llength $port_arrivals] port registers,\
    [llength $on_macros] macro clock pins, at most $widest_count registers on one net ($widest)"
  report_set "clock_${name}_${corner}" $arrivals
  report_set "clock_${name}_${corner}_port" $port_arrivals
  report_set "clock_${name}_${corner}_macro" $on_macros
}

if {$problems > 0} {
  fail "$problems of [llength $clocks] clocks not measured"
}
puts "clock_report: PASS, corner $corner"

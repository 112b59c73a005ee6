# ============================================================================
# post_cts.tcl
# Port budgets against the built tree, then timing repair
# ============================================================================

# at_mean_arrival in the SDC measures the propagated tree only once
# clock_tree_built is set, so the SDC is read again here. SDC_FILE is no
# longer set at this stage, so the flow passes the path as KDIR_SDC.
# The builder can leave a leaf buffer of a small gated branch 60 um or more
# from its farthest sink, and routed on M2 to M4 such a leaf broke the clock
# pin slew limit at the typical corner. Each leaf buffer of registers whose
# farthest sink pin lies over KDIR_LEAF_REACH_UM away moves to the middle of
# its sinks before repair, and the legaliser then finds it a site. Branches
# to the macros keep the builder's delay buffers, which balance them.
set block [ord::get_db_block]
set reach [expr {$::env(KDIR_LEAF_REACH_UM) * [$block getDbUnitsPerMicron]}]
set leaves_moved 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver ""
  set xs     {}
  set ys     {}
  set leaf   1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal]} {
      set driver $inst
      continue
    }
    if {[string match BUF* [[$inst getMaster] getName]] || [[$inst getMaster] isBlock]} {
      set leaf 0
    }
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  if {!$leaf || $driver eq "" || [llength $xs] == 0 || ![string match BUF* [[$driver getMaster] getName]]} {
    continue
  }
  lassign [$driver getLocation] x0 y0
  set far 0
  foreach x $xs y $ys {
    set far [expr {max($far, abs($x - $x0) + abs($y - $y0))}]
  }
  if {$far > $reach} {
    set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
    set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
    $driver setLocation $x $y
    incr leaves_moved
  }
}
puts "post_cts: $leaves_moved leaf buffers moved to their sinks"
detailed_placement

set ::clock_tree_built 1
read_sdc $::env(KDIR_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# KDIR_PRE_REPAIR_TCL names a level's own step ahead of repair.
if {[info exists ::env(KDIR_PRE_REPAIR_TCL)]} {
  source $::env(KDIR_PRE_REPAIR_TCL)
  detailed_placement
  estimate_parasitics -placement
}

# KDIR_HOLD_ONLY marks a trial pass to the layout that repairs hold alone,
# for a design whose setup misses are left to the RTL. Hold repair then may
# break setup, since otherwise it times the whole design again for every
# buffer (over 40 minutes on the top without a result).
# KDIR_NO_REPAIR leaves out repair altogether, for a trial pass whose tree
# is known to need rework before hold can be judged.
if {[info exists ::env(KDIR_NO_REPAIR)]} {
  puts "post_cts: timing repair left out (KDIR_NO_REPAIR)"
} elseif {[info exists ::env(KDIR_HOLD_ONLY)]} {
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -allow_setup_violations
} else {
  repair_timing_helper
}
detailed_placement
global_connect
check_placement -verbose

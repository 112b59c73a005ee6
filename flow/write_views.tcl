# ============================================================================
# write_views.tcl
# Timing view and abstract of a partition, one corner
# ============================================================================

# One corner is loaded per session, because with several loaded every view
# takes the slow corner's clock-to-output. KDIR_VIEWS makes the SDC leave out
# the driving cell, which write_timing_model would add into every arc.
set corner  $::env(KDIR_CORNER)
set results $::env(KDIR_RESULTS)
set design  $::env(KDIR_DESIGN)
set stage   $::env(KDIR_STAGE)

foreach library $::env(KDIR_LIBS) {
  read_liberty $library
}
read_db  $results/$stage.odb
read_sdc $::env(KDIR_SDC)

# A placed partition has no clock tree yet, so its clocks stay ideal
if {$stage eq "6_final"} {
  read_spef $results/6_final.spef
  set_propagated_clock [all_clocks]
} else {
  source $::env(KDIR_WIRE_RC)
  estimate_parasitics -placement
}

# The view carries the tree's insertion delay, not a source latency
set_clock_latency -source 0 [all_clocks]

# write_timing_model times the outputs unloaded and adds the load through the
# driver's table, so the delays annotated below are taken unloaded as well
set_load 0 [all_outputs]

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------
# write_timing_model sets the SDC's derates aside, so the derated delays are
# annotated from an SDF instead. Every internal path that the view folds into
# a check or delay arc then carries the derates, late and early as timed here.
proc port_slacks {} {
  set slacks {}
  foreach port [get_ports *] {
    lappend slacks [get_full_name $port] [get_property $port slack_max] [get_property $port slack_min]
  }
  return $slacks
}

set derated [port_slacks]
set sdf     $results/${design}_${corner}_views
write_sdf -no_timestamp -no_version -digits 4 $sdf.sdf
write_sdc -no_timestamp $sdf.sdc
if {[catch {exec $::env(KDIR_PYTHON) flow/derate_sdf.py $sdf.sdf $sdf.sdc ${sdf}_derated.sdf} message]} {
  puts "write_views: FAIL, $message"
  exit 1
}
# Each conditional arc keeps the least and the greatest of its delays, early
# and late. read_sdf rejects -cond_use min_max (a misplaced brace in its
# argument check), so its reader is called directly.
sta::read_sdf_file ${sdf}_derated.sdf "" [sta::cmd_scene] 0 0 min_max

# KDIR_CASE names a Tcl file that damages the annotation, to show a failure.
if {[info exists ::env(KDIR_CASE)] && $::env(KDIR_CASE) ne ""} {
  source $::env(KDIR_CASE)
}
file delete $sdf.sdf $sdf.sdc ${sdf}_derated.sdf
unset_timing_derate

# Each port must keep the slack that the derates gave it, within 0.05 ps
set scale [expr {[sta::unit_scale time] / 1e-12}]
set worst 0.0
foreach {port setup hold} $derated {- annotated_setup annotated_hold} [port_slacks] {
  foreach before [list $setup $hold] after [list $annotated_setup $annotated_hold] {
    if {$before eq $after} {
      continue
    } elseif {[string is double -strict $before] && [string is double -strict $after]
              && abs($before) < 1e30 && abs($after) < 1e30} {
      set worst [expr {max($worst, abs($after - $before))}]
    } else {
      puts "write_views: FAIL, port $port has slack $before derated and $after annotated"
      exit 1
    }
  }
}
puts [format "write_views: port slacks annotated within %.4f ps of the derated ones" [expr {$worst * $scale}]]
if {$worst * $scale > 0.05} {
  puts "write_views: FAIL, the annotated delays do not reproduce the derates"
  exit 1
}

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
write_timing_model -library_name ${design}_${corner} $results/${design}_${corner}.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $results/${design}.lef
}

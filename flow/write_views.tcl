# ============================================================================
# write_views.tcl
# Timing view and abstract of a routed partition, one corner
# ============================================================================

# One corner is loaded per session, because with several loaded every view
# takes the slow corner's clock-to-output. KDIR_VIEWS makes the SDC leave out
# the driving cell, which write_timing_model would add into every arc.
set corner  $::env(KDIR_CORNER)
set results $::env(KDIR_RESULTS)
set design  $::env(KDIR_DESIGN)

foreach library $::env(KDIR_LIBS) {
  read_liberty $library
}
read_db     $results/6_final.odb
read_sdc    $::env(KDIR_SDC)
read_spef   $results/6_final.spef
set_propagated_clock [all_clocks]

# The view carries the tree's insertion delay, not a source latency
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name ${design}_${corner} $results/${design}_${corner}.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $results/${design}.lef
}

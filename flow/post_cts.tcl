# ============================================================================
# post_cts.tcl
# Port budgets against the built tree, then timing repair
# ============================================================================

# at_mean_arrival in the SDC measures the propagated tree only once
# clock_tree_built is set, so the SDC is read again here. SDC_FILE is no
# longer set at this stage, so the flow passes the path as KDIR_SDC.
set ::clock_tree_built 1
read_sdc $::env(KDIR_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# KDIR_HOLD_ONLY marks a trial pass to the layout that repairs hold alone,
# for a design whose setup misses are left to the RTL.
if {[info exists ::env(KDIR_HOLD_ONLY)]} {
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
} else {
  repair_timing_helper
}
detailed_placement
global_connect
check_placement -verbose

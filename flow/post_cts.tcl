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

repair_timing_helper
detailed_placement
global_connect
check_placement -verbose

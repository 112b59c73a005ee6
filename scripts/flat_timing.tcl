# ============================================================================
# flat_timing.tcl
# Flat timing of the top and its slices in sta
# ============================================================================

# The top's final netlist is linked with the slice's own final netlist, and
# each slice instance gets the slice's parasitics under its path, so paths
# that cross the partition edge are timed end to end. One mode and one
# corner a session.
set mode    $::env(KDIR_MODE)
set corner  $::env(KDIR_CORNER)
set top     $::env(KDIR_TOP_RESULTS)
set slice   $::env(KDIR_SLICE_RESULTS)

foreach file [list $top/6_final.v $top/6_final.spef $slice/6_final.v $slice/6_final.spef] {
  if {![file exists $file]} {
    puts "FLAT FAIL missing $file"
    exit 1
  }
}

foreach library $::env(KDIR_LIBS) {
  read_liberty $library
}
read_verilog $slice/6_final.v
read_verilog $top/6_final.v
link_design kdir

read_spef $top/6_final.spef
set slices [get_cells -filter "ref_name == kdir_slice" *]
if {[llength $slices] != 8} {
  puts "FLAT FAIL found [llength $slices] slice instances, not 8"
  exit 1
}
foreach instance $slices {
  read_spef -path [get_full_name $instance] $slice/6_final.spef
}

# The port budgets count from the built tree's mean arrival, which here
# takes in the slices' own registers as well.
set ::clock_tree_built 1
read_sdc flow/kdir_${mode}.sdc
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 1
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 1

set setup [sta::worst_slack_cmd max]
set hold  [sta::worst_slack_cmd min]
set tns   [sta::total_negative_slack_cmd max]
puts [format "FIGURE flat_setup_slack_%s_%s_ps %.1f" $mode $corner [expr {$setup * 1e12}]]
puts [format "FIGURE flat_hold_slack_%s_%s_ps %.1f"  $mode $corner [expr {$hold * 1e12}]]
puts [format "FIGURE flat_setup_tns_%s_%s_ps %.1f"   $mode $corner [expr {$tns * 1e12}]]
if {$setup < 0 || $hold < 0} {
  puts "FLAT FAIL $mode $corner"
  exit 1
}
puts "FLAT PASS $mode $corner"

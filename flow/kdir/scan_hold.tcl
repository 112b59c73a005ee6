# ============================================================================
# scan_hold.tcl
# Delay cells ahead of scan inputs that miss hold
# ============================================================================

# Neighbours on a scan chain often hang on different gated branches, whose
# arrivals spread by up to 200 ps on the top, so thousands of scan inputs
# miss hold after the tree, most of them by less than 25 ps at the fast
# corner. Stepping repair_timing through them took over 30 minutes, so each
# one gets the HB4 delay cells that its slack calls for in one pass, on its
# own pin, and the functional loads of the same net keep their timing.
# repair_timing then sees only the functional misses. Shift runs at 10 ns,
# so the cells cost no setup there.
set hold_target $::env(KDIR_SCAN_HOLD_TARGET_PS)
set delay_cell  HB4xp67_ASAP7_75t_L
set unset_dont_use [get_lib_cells */$delay_cell]
unset_dont_use $unset_dont_use

# Delay of one cell at the fast corner, with the scan input's load
set cell_delay $::env(KDIR_SCAN_HOLD_CELL_PS)

set misses {}
foreach pin [get_pins -hierarchical */SI] {
  set slack [get_property $pin slack_min]
  if {$slack ne "" && [string is double -strict $slack] && $slack < $hold_target} {
    lappend misses [list $pin $slack]
  }
}

set inserted 0
foreach miss $misses {
  lassign $miss pin slack
  set count [expr {int(ceil(($hold_target - $slack) / $cell_delay))}]
  set name [get_full_name $pin]
  for {set i 0} {$i < $count} {incr i} {
    insert_buffer -buffer_cell $delay_cell -load_pins [list $name] \
      -buffer_name scan_hold_$inserted -net_name scan_hold_net_$inserted
    incr inserted
  }
}
set_dont_use $unset_dont_use
puts "scan_hold: [llength $misses] scan inputs below $hold_target ps, $inserted delay cells"

# ============================================================================
# clock_slew_find.tcl
# Clock leaf buffers to move, from the routed slew
# ============================================================================

# Clock pin slew is judged at the typical corner, which the flow's own
# sessions do not load, so this session reads the typical libraries alone and
# writes the moves for clock_slew_apply.tcl. A leaf buffer whose sinks see
# more than KDIR_ECO_SLEW_PS is moved to the middle of its sinks' bounding box.
set results $::env(KDIR_RESULTS)
set limit   $::env(KDIR_ECO_SLEW_PS)
set moves   $::env(KDIR_ECO_MOVES)

foreach library $::env(KDIR_LIBS) {
  read_liberty $library
}
read_db   $results/6_final.odb
set ::clock_tree_built 1
read_sdc  $::env(KDIR_SDC)
read_spef $results/6_final.spef
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Nets over the limit
# ----------------------------------------------------------------------------
set nets   {}
set worst  0.0
foreach pin [get_pins -hierarchical */CLK] {
  set slew [get_property $pin slew_max]
  set worst [expr {max($worst, $slew)}]
  if {$slew > $limit} {
    set net [get_full_name [get_nets -of_objects $pin]]
    if {$net ni $nets} {
      lappend nets $net
    }
  }
}
puts [format "ECO worst clock pin slew %.1f ps, %d nets over %.1f ps" $worst [llength $nets] $limit]

# ----------------------------------------------------------------------------
# Moves
# ----------------------------------------------------------------------------
set block [ord::get_db_block]
set channel [open $moves w]
puts $channel "set eco_moves {"
foreach name $nets {
  set net    [$block findNet $name]
  set driver ""
  set xs     {}
  set ys     {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal]} {
      set driver $inst
      continue
    }
    lassign [$inst getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
    puts "ECO FAIL $name is not driven by a clock buffer"
    exit 1
  }
  set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
  set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
  puts "ECO move [$driver getName] from [$driver getLocation] to $x $y"
  puts $channel "  {[$driver getName] $x $y}"
}
puts $channel "}"
close $channel

# ============================================================================
# post_cts.tcl
# Slice clock taps, then the common post-tree repair
# ============================================================================

# ----------------------------------------------------------------------------
# Strip trees balanced
# ----------------------------------------------------------------------------
# pre_cts.tcl gave each strip a tree of its own. The strip whose registers
# see the clock earlier gets delay buffers ahead of its root, until the two
# strips' median register clocks lie within half a buffer of each other.
proc kdir_half_median {half} {
  set arrivals {}
  foreach pin [get_pins -of [get_cells -hierarchical -filter "ref_name =~ *DF*"] -filter "lib_pin_name == CLK"] {
    set name [get_full_name $pin]
    if {![string match u_${half}/* $name]} {
      continue
    }
    lappend arrivals [get_property $pin arrival_max_rise]
  }
  set arrivals [lsort -real $arrivals]
  return [lindex $arrivals [expr {[llength $arrivals] / 2}]]
}

set ::clock_tree_built 1
read_sdc $::env(KDIR_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set block [ord::get_db_block]
set delay_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
set delay_count 0
for {set round 0} {$round < 4} {incr round} {
  set north [kdir_half_median north]
  set south [kdir_half_median south]
  puts [format "post_cts: median register clock north %.1f ps, south %.1f ps" $north $south]
  set early [expr {$north < $south ? "north" : "south"}]
  set gap   [expr {abs($north - $south)}]
  if {$gap < 10.0} {
    break
  }
  # About 20 ps a buffer at the slow corner with one buffer's load
  set count [expr {max(1, int(round($gap / 20.0)))}]
  set root  [$block findInst clkbuf_root_$early]
  lassign [$root getLocation] x y
  for {set index 0} {$index < $count} {incr index} {
    set input [[$root findITerm A] getNet]
    set name  clkbuf_delay_${early}_$delay_count
    set inst  [odb::dbInst_create $block $delay_master $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set net [odb::dbNet_create $block clk_delay_${early}_$delay_count]
    $net setSigType CLOCK
    [$root findITerm A] disconnect
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $net
    [$root findITerm A] connect $net
    incr delay_count
  }
  detailed_placement
  estimate_parasitics -placement
}
puts "post_cts: $delay_count delay buffers ahead of the strip roots"

# ----------------------------------------------------------------------------
# Target arrival at a slice's clock pin
# ----------------------------------------------------------------------------
# The slice's own insertion is the middle of the shortest and longest clock
# paths in its slow view, and its pin should see the clock that much ahead of
# the median of the top's registers.
set ::clock_tree_built 1
read_sdc $::env(KDIR_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set view [open $::env(KDIR_SLOW_BLOCK_LIBS)]
set text [read $view]
close $view
set paths [regexp -all -inline {(?:min|max)_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $text]
set slice_insertion [expr {([lindex $paths 1] + [lindex $paths 3]) / 2.0}]

set arrivals {}
foreach pin [get_pins -of [get_cells -hierarchical -filter "ref_name =~ *DF*"] -filter "lib_pin_name == CLK"] {
  lappend arrivals [get_property $pin arrival_max_rise]
}
set arrivals [lsort -real $arrivals]
set register_median [lindex $arrivals [expr {[llength $arrivals] / 2}]]
set target [expr {$register_median - $slice_insertion}]
puts [format "post_cts: registers' median clock %.1f ps, slice insertion %.1f ps, slice pin target %.1f ps" \
        $register_median $slice_insertion $target]

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------
# Each slice gets a BUFx12f beside its clock pin, driven from the clock
# buffer whose arrival, with about 0.35 ps/um of wire to the pin, comes
# nearest the target. Distance also counts, so that the tap wire stays short.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
# A source must hang on the slice's own clock through buffers alone, never
# behind a clock gate nor on the ring clock's tree.
proc kdir_ungated_root {inst} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set input [[$inst findITerm A] getNet]
    if {$input eq "NULL"} {
      return ""
    }
    foreach bterm [$input getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$input getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return ""
    }
    set inst $driver
  }
  return ""
}

set taps  {}
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
    continue
  }
  if {[kdir_ungated_root $inst] ne [lindex [lindex $::kdir_slice_clock_pins 0] 1]} {
    continue
  }
  set arrival [get_property [get_pins [$inst getName]/Y] arrival_max_rise]
  if {$arrival eq ""} {
    continue
  }
  lassign [$inst getLocation] x y
  lappend taps [list $net $arrival $x $y]
}

proc kdir_pick_tap {taps pin_x pin_y target bias dbu} {
  set best_cost 1e9
  foreach tap $taps {
    lassign $tap net arrival x y
    set distance [expr {double(abs($x - $pin_x) + abs($y - $pin_y)) / $dbu}]
    set cost [expr {abs($arrival + 30.0 + 0.35 * $distance + $bias - $target) + 0.2 * $distance}]
    if {$cost < $best_cost} {
      set best_cost $cost
      set best      [concat $tap [list [expr {$arrival + 30.0 + 0.35 * $distance}]]]
    }
  }
  return $best
}

set master  [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set buffers {}
foreach entry $::kdir_slice_clock_pins {
  lassign $entry pin root
  set slice [$pin getInst]
  set box [$pin getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  lassign [kdir_pick_tap $taps $pin_x $pin_y $target 0.0 $dbu] net arrival x y predicted

  # The buffer stands just outside the slice, on the strip's side of its pins.
  set name   [$slice getName]
  set buffer [odb::dbInst_create $block $master clkbuf_tap_$name]
  set outside [expr {[[$slice getBBox] yMax] <= $pin_y + $dbu ? 2 : -3}]
  set buffer_y [expr {$pin_y + $outside * $dbu}]
  # Out of the cell-free band in front of the pins, on the strip's side
  foreach blockage [$block getBlockages] {
    set band [$blockage getBBox]
    if {$pin_x >= [$band xMin] && $pin_x <= [$band xMax]
        && $buffer_y >= [$band yMin] && $buffer_y <= [$band yMax]} {
      set buffer_y [expr {$outside > 0 ? [$band yMax] + 2 * $dbu : [$band yMin] - 3 * $dbu}]
    }
  }
  $buffer setLocation $pin_x $buffer_y
  $buffer setPlacementStatus PLACED
  set tap_net [odb::dbNet_create $block clk_tap_$name]
  $tap_net setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $tap_net
  $pin connect $tap_net
  lappend buffers [list $buffer $name $pin_x $pin_y $predicted]
}
global_connect
detailed_placement
estimate_parasitics -placement

# The wire model misses long taps, so each slice whose pin lands more than
# 20 ps off the target takes another source, with its own error as a bias.
# A new source can land further off than the last, so every source tried is
# kept with its arrival, and the nearest to the target is used in the end.
set tried [dict create]
for {set round 0} {$round < 3} {incr round} {
  set moved 0
  set next {}
  foreach entry $buffers {
    lassign $entry buffer name pin_x pin_y predicted
    set arrival [get_property [get_pins $name/clk] arrival_max_rise]
    dict set tried $name [[[$buffer findITerm A] getNet] getName] $arrival
    if {abs($arrival - $target) > 20.0} {
      set bias [expr {$arrival - $predicted}]
      lassign [kdir_pick_tap $taps $pin_x $pin_y $target $bias $dbu] net source_arrival x y predicted
      set predicted [expr {$predicted + $bias}]
      [$buffer findITerm A] disconnect
      [$buffer findITerm A] connect $net
      incr moved
    }
    lappend next [list $buffer $name $pin_x $pin_y $predicted]
  }
  set buffers $next
  if {$moved == 0} {
    break
  }
  estimate_parasitics -placement
}
set moved 0
foreach entry $buffers {
  lassign $entry buffer name
  set arrival [get_property [get_pins $name/clk] arrival_max_rise]
  dict set tried $name [[[$buffer findITerm A] getNet] getName] $arrival
  set best_source ""
  set best_error  1e9
  dict for {source source_arrival} [dict get $tried $name] {
    if {abs($source_arrival - $target) < $best_error} {
      set best_source $source
      set best_error  [expr {abs($source_arrival - $target)}]
    }
  }
  if {$best_source ne [[[$buffer findITerm A] getNet] getName]} {
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect [$block findNet $best_source]
    incr moved
  }
}
if {$moved > 0} {
  estimate_parasitics -placement
}
foreach entry $buffers {
  lassign $entry buffer name
  set source [[[$buffer findITerm A] getNet] getName]
  puts [format "post_cts: %s fed from %s, clock pin at %.1f ps" $name $source \
          [get_property [get_pins $name/clk] arrival_max_rise]]
}

source [file join [file dirname [file dirname [file normalize [info script]]]] post_cts.tcl]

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
# Each slice's clock pin gets a BUFx12f just beyond the band in front of its
# pins, fed from its own row's branch (clk_trunk_north or clk_trunk_south),
# with a second BUFx12f half way when the pin lies more than 60 um from the
# branch repeater. A search by predicted wire delay left slice pins 100 to
# 245 ps off their target (runs 40 and 43), so arrivals are now measured
# and balanced with whole buffers: both strip roots take delay buffers
# until the latest slice pin is within reach, and each earlier slice takes
# delay buffers ahead of its tap.
proc kdir_buffer_ahead {block master iterm name x y} {
  set input [$iterm getNet]
  set inst  [odb::dbInst_create $block $master $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block clk_$name]
  $net setSigType CLOCK
  $iterm disconnect
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  $iterm connect $net
  return $inst
}

proc kdir_register_median {} {
  set arrivals {}
  foreach pin [get_pins -of [get_cells -hierarchical -filter "ref_name =~ *DF*"] -filter "lib_pin_name == CLK"] {
    lappend arrivals [get_property $pin arrival_max_rise]
  }
  set arrivals [lsort -real $arrivals]
  return [lindex $arrivals [expr {[llength $arrivals] / 2}]]
}

set block      [ord::get_db_block]
set dbu        [$block getDbUnitsPerMicron]
set tap_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set taps {}
foreach entry $::kdir_slice_clock_pins {
  lassign $entry pin root
  set slice [$pin getInst]
  set name  [$slice getName]
  set box   [$pin getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set half  [expr {[$slice getOrient] eq "R0" ? "north" : "south"}]

  # Beyond the cell-free band in front of the pins
  set outside  [expr {[[$slice getBBox] yMax] <= $pin_y + $dbu ? 2 : -3}]
  set buffer_y [expr {$pin_y + $outside * $dbu}]
  foreach blockage [$block getBlockages] {
    set band [$blockage getBBox]
    if {$pin_x >= [$band xMin] && $pin_x <= [$band xMax]
        && $buffer_y >= [$band yMin] && $buffer_y <= [$band yMax]} {
      set buffer_y [expr {$outside > 0 ? [$band yMax] + 2 * $dbu : [$band yMin] - 3 * $dbu}]
    }
  }

  set buffer  [odb::dbInst_create $block $tap_master clkbuf_tap_$name]
  $buffer setLocation $pin_x $buffer_y
  $buffer setPlacementStatus PLACED
  set tap_net [odb::dbNet_create $block clk_tap_$name]
  $tap_net setSigType CLOCK
  [$buffer findITerm A] connect [$block findNet clk_trunk_$half]
  [$buffer findITerm Y] connect $tap_net
  $pin connect $tap_net

  lassign [[$block findInst clkbuf_trunk_$half] getLocation] branch_x branch_y
  if {abs($pin_x - $branch_x) > 60 * $dbu} {
    kdir_buffer_ahead $block $tap_master [$buffer findITerm A] clkbuf_tap_feed_$name \
      [expr {($pin_x + $branch_x) / 2}] $buffer_y
  }
  lappend taps [list $name $buffer $pin_x $buffer_y]
}
global_connect
detailed_placement
estimate_parasitics -placement

proc kdir_slice_arrivals {taps} {
  set arrivals {}
  foreach tap $taps {
    lappend arrivals [get_property [get_pins [lindex $tap 0]/clk] arrival_max_rise]
  }
  return $arrivals
}

# Roots delayed until the latest slice pin is at most 10 ps past its target.
# A BUFx8 with one buffer's load gives about 20 ps at the slow corner.
set root_delays 0
for {set round 0} {$round < 4} {incr round} {
  set target [expr {[kdir_register_median] - $slice_insertion}]
  set latest [tcl::mathfunc::max {*}[kdir_slice_arrivals $taps]]
  puts [format "post_cts: slice pin target %.1f ps, latest slice pin %.1f ps" $target $latest]
  if {$latest - $target <= 10.0} {
    break
  }
  set count [expr {max(1, int(ceil(($latest - $target - 10.0) / 20.0)))}]
  foreach half {north south} {
    set root [$block findInst clkbuf_root_$half]
    lassign [$root getLocation] x y
    for {set index 0} {$index < $count} {incr index} {
      kdir_buffer_ahead $block $delay_master [$root findITerm A] clkbuf_delay_${half}_$delay_count $x $y
      incr delay_count
    }
  }
  incr root_delays $count
  detailed_placement
  estimate_parasitics -placement
}
puts "post_cts: $root_delays delay buffers ahead of each strip root for the slices"

# Each slice more than 15 ps ahead of the target takes delay buffers ahead
# of its tap, rounded down, so that none overshoots by more than one.
set target [expr {[kdir_register_median] - $slice_insertion}]
set pads 0
for {set round 0} {$round < 6} {incr round} {
  set added 0
  foreach tap $taps arrival [kdir_slice_arrivals $taps] {
    lassign $tap name buffer x y
    set early [expr {$target - $arrival}]
    if {$early <= 15.0} {
      continue
    }
    set count [expr {max(1, int(floor($early / 20.0)))}]
    for {set index 0} {$index < $count} {incr index} {
      kdir_buffer_ahead $block $delay_master [$buffer findITerm A] clkbuf_pad_${name}_$pads $x $y
      incr pads
      incr added
    }
  }
  if {$added == 0} {
    break
  }
  detailed_placement
  estimate_parasitics -placement
}
set target [expr {[kdir_register_median] - $slice_insertion}]
puts [format "post_cts: %d delay buffers ahead of the taps, slice pin target %.1f ps" $pads $target]
foreach tap $taps arrival [kdir_slice_arrivals $taps] {
  puts [format "post_cts: %s clock pin at %.1f ps, %+.1f ps from the target" [lindex $tap 0] \
          $arrival [expr {$arrival - $target}]]
}

source [file join [file dirname [file dirname [file normalize [info script]]]] post_cts.tcl]

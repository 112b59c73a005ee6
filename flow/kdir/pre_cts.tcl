# ============================================================================
# pre_cts.tcl
# Slices taken off the top's tree before it is built
# ============================================================================

source [file join [file dirname [file dirname [file normalize [info script]]]] pre_cts.tcl]

# The builder puts the slices and the clock gates on one macro tree and waits
# for it on the register tree with long chains of delay buffers, which gave
# the top 1.3 to 1.5 ns of insertion. The slices' clock pins are therefore
# left off while the tree is built, and post_cts.tcl feeds each slice from a
# tap that arrives the slice's own insertion ahead of the top's registers.
set ::kdir_slice_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "kdir_slice"} {
    continue
  }
  set pin [$inst findITerm clk]
  set port [lindex [[$pin getNet] getBTerms] 0]
  if {$port eq ""} {
    error "pre_cts: [$inst getName]/clk is not on a clock port's net"
  }
  lappend ::kdir_slice_clock_pins [list $pin [$port getName]]
  $pin disconnect
}
puts "pre_cts: [llength $::kdir_slice_clock_pins] slice clock pins taken off the tree"

# ----------------------------------------------------------------------------
# One tree a strip
# ----------------------------------------------------------------------------
# Built over both strips at once, the tree puts its upper branch points over
# the slices, and the legaliser moves each to the nearest row, in the channel
# between the rows or in a strip: a branch then crosses a row of slices at
# each level, about 170 ps a crossing. The top clock's sinks are therefore
# split into a north and a south net, each with a root buffer at the middle
# of its sinks. The south root is fed by a trunk that runs from the clock
# port down the channel between two slice columns, with a repeater at each
# row edge and one in the channel between the rows. post_cts.tcl delays the
# earlier root until both strips' registers see the clock together.
set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set middle [expr {([[$block getDieArea] yMin] + [[$block getDieArea] yMax]) / 2}]
set buffer_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set port_net [[$block findBTerm clk] getNet]

foreach half {north south} {
  set sinks($half) {}
  set x_sum($half) 0
  set y_sum($half) 0
}
foreach iterm [$port_net getITerms] {
  lassign [[$iterm getInst] getLocation] x y
  set half [expr {$y > $middle ? "north" : "south"}]
  lappend sinks($half) $iterm
  set x_sum($half) [expr {$x_sum($half) + $x}]
  set y_sum($half) [expr {$y_sum($half) + $y}]
}
lassign [[$block findBTerm clk] getFirstPinLocation] found port_x port_y

proc kdir_clock_buffer {block master name x y input_net output_name} {
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set output_net [odb::dbNet_create $block $output_name]
  $output_net setSigType CLOCK
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $output_net
  return $output_net
}

# Repeaters at the north row's edge, between the rows and at the south row's
# edge keep each span of the south trunk near 200 um.
set rows_top    0
set rows_bottom [[$block getDieArea] yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set rows_top    [expr {max($rows_top, [[$inst getBBox] yMax])}]
    set rows_bottom [expr {min($rows_bottom, [[$inst getBBox] yMin])}]
  }
}
set trunk_net $port_net
set index 0
foreach y [list [expr {$rows_top + 2 * $dbu}] $middle [expr {$rows_bottom - 3 * $dbu}]] {
  set trunk_net [kdir_clock_buffer $block $buffer_master clkbuf_trunk_south_$index \
                   $port_x $y $trunk_net clk_trunk_south_$index]
  incr index
}
set ::kdir_half_roots {}
foreach half {north south} {
  set count [llength $sinks($half)]
  if {$count == 0} {
    error "pre_cts: no $half sinks on the clock port's net"
  }
  set source [expr {$half eq "north" ? $port_net : $trunk_net}]
  set net [kdir_clock_buffer $block $buffer_master clkbuf_root_$half \
             [expr {$x_sum($half) / $count}] [expr {$y_sum($half) / $count}] \
             $source clk_$half]
  foreach iterm $sinks($half) {
    $iterm disconnect
    $iterm connect $net
  }
  lappend ::kdir_half_roots [list $half clkbuf_root_$half $net]
  puts "pre_cts: $count $half sinks on clk_$half"
}

# The builder then builds only the listed nets: both roots' nets, the ring
# clock and every clock gate's output.
set clock_nets [list clk_north clk_south [[[$block findBTerm ring_clk] getNet] getName]]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated ne "NULL"} {
      lappend clock_nets [$gated getName]
    }
  }
}
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets \
                       -buf_list $::env(CTS_BUF_LIST) -clk_nets [join $clock_nets " "]]
puts "pre_cts: [llength $clock_nets] clock nets listed for the builder"

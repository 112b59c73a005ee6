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
# of its sinks, fed by the trunk below. post_cts.tcl delays the earlier
# root until both strips' registers see the clock together.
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

# The trunk runs from the clock port down the channel between the middle
# slice columns to a branch point in the channel between the rows, with a
# repeater at the north row's edge. From there two branches of equal length
# cross one row each, back north and on south, to a repeater at each row's
# outer edge, which feeds that strip's root. Run 37 fed the north root from
# the port and the south root through the whole trunk: its three 200 um spans
# of M5 took 135 to 170 ps each, wire delay that the north strip's delay
# buffers matched at one corner only, and the south strip's registers saw
# the clock 190 ps after the north's at SS and 322 ps after at FF.
set rows_top    0
set rows_bottom [[$block getDieArea] yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set rows_top    [expr {max($rows_top, [[$inst getBBox] yMax])}]
    set rows_bottom [expr {min($rows_bottom, [[$inst getBBox] yMin])}]
  }
}
# The cell-free bands in front of the rows' pin edges push the outer
# repeaters out to the strips.
set north_edge $rows_top
set south_edge $rows_bottom
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {abs([$box yMin] - $rows_top) < 10} {
    set north_edge [$box yMax]
  }
  if {abs([$box yMax] - $rows_bottom) < 10} {
    set south_edge [$box yMin]
  }
}
set trunk_net [kdir_clock_buffer $block $buffer_master clkbuf_trunk_0 \
                 $port_x [expr {$north_edge + 2 * $dbu}] $port_net clk_trunk_0]
set trunk_net [kdir_clock_buffer $block $buffer_master clkbuf_trunk_1 \
                 $port_x $middle $trunk_net clk_trunk_1]
set branch(north) [kdir_clock_buffer $block $buffer_master clkbuf_trunk_north \
                     $port_x [expr {$north_edge + 2 * $dbu}] $trunk_net clk_trunk_north]
set branch(south) [kdir_clock_buffer $block $buffer_master clkbuf_trunk_south \
                     $port_x [expr {$south_edge - 3 * $dbu}] $trunk_net clk_trunk_south]
set ::kdir_half_roots {}
foreach half {north south} {
  set count [llength $sinks($half)]
  if {$count == 0} {
    error "pre_cts: no $half sinks on the clock port's net"
  }
  set source $branch($half)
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

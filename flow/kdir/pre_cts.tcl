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

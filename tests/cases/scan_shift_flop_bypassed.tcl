# ============================================================================
# scan_shift_flop_bypassed.tcl
# Bad input: the second flop of chain 1 left out
# ============================================================================

set block [ord::get_db_block]

# First scan flop fed from a net, through buffers
proc scan_load {net} {
  foreach iterm [$net getITerms] {
    set pin [[$iterm getMTerm] getName]
    set master [[[$iterm getInst] getMaster] getName]
    if {$pin eq "SI"} {
      return [$iterm getInst]
    }
    if {$pin eq "A" && [string match BUF* $master]} {
      return [scan_load [[[$iterm getInst] findITerm Y] getNet]]
    }
  }
  error "scan_shift_flop_bypassed: no scan input behind [$net getName]"
}

set first  [scan_load [[$block findBTerm "scan_in\[1\]"] getNet]]
set second [scan_load [[$first findITerm QN] getNet]]
set third  [scan_load [[$second findITerm QN] getNet]]

set scan_input [$third findITerm SI]
$scan_input disconnect
$scan_input connect [[$first findITerm QN] getNet]
puts "scan_shift_flop_bypassed: [$second getName] left out of chain 1"

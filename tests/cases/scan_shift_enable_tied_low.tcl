# ============================================================================
# scan_shift_enable_tied_low.tcl
# Bad input: the first flop of chain 2 with SE tied low
# ============================================================================

# The chain still traces through SI, so only the simulation sees the fault.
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
  error "scan_shift_enable_tied_low: no scan input behind [$net getName]"
}

set flop [scan_load [[$block findBTerm "scan_in\[2\]"] getNet]]
set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_L] scan_case_tie]
set low [odb::dbNet_create $block scan_case_low]
[$tie findITerm L] connect $low
set enable [$flop findITerm SE]
$enable disconnect
$enable connect $low
puts "scan_shift_enable_tied_low: SE of [$flop getName] tied low"

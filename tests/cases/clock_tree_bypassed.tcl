# ============================================================================
# clock_tree_bypassed.tcl
# Bad input: every clk register hung on the clock port
# ============================================================================

set port_net [[[ord::get_db_block] findBTerm clk] getNet]
foreach pin [all_registers -clock_pins -clock clk] {
  set iterm [sta::sta_to_db_pin $pin]
  $iterm disconnect
  $iterm connect $port_net
}

# ============================================================================
# sdc_unmatched_port.tcl
# Bad input: a constraint on a port that does not exist
# ============================================================================

set_input_delay -clock clk -max 647 [get_ports home_request_valid]

# ============================================================================
# sdc_output_unconstrained.tcl
# Bad input: an output port loses its output delay
# ============================================================================

unset_output_delay -clock clk [get_ports slice_ready]

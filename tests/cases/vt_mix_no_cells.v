// ============================================================================
// vt_mix_no_cells.v
// Bad input: a netlist without a single library cell
// ============================================================================

module vt_mix_no_cells (a, y);
  input a;
  output y;
  assign y = a;
endmodule

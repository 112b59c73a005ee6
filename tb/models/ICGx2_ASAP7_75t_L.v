// ============================================================================
// ICGx2_ASAP7_75t_L.v
// Behavioural model of the integrated clock gate
// ============================================================================

module ICGx2_ASAP7_75t_L (
  output wire GCLK,
  input  wire ENA,
  input  wire SE,
  input  wire CLK
);

  reg enable_q;

  // The latch is modelled as a falling-edge sample. A level-sensitive model
  // lets Verilator hand a gated flop the value from after its own edge.
  always @(negedge CLK)
    enable_q <= ENA | SE;

  assign GCLK = CLK & enable_q;

endmodule

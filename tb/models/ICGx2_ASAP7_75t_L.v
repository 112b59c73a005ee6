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

  reg enable_latch;

  // Latch open while the clock is low
  always @(*) begin
    if (!CLK)
      enable_latch = ENA | SE;
  end

  assign GCLK = CLK & enable_latch;

endmodule

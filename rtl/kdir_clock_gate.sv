// ============================================================================
// kdir_clock_gate.sv
// Integrated clock gate around the kit cell
// ============================================================================

module kdir_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic reset,
  input  logic test_enable,
  output logic gated_clk
);

  // The synchronous reset opens the gate so that gated flops take their reset.
  logic gate_enable;

  assign gate_enable = enable | reset;

  ICGx2_ASAP7_75t_L u_icg (
    .CLK  (clk),
    .ENA  (gate_enable),
    .SE   (test_enable),
    .GCLK (gated_clk)
  );

endmodule

// ============================================================================
// kdir_reset_sync.sv
// Reset synchroniser and distribution registers
// ============================================================================

module kdir_reset_sync #(
  parameter int OUTPUTS = 1
) (
  input  logic               clk,
  input  logic               reset_n,
  output logic [OUTPUTS-1:0] reset
);

  logic request;
  logic synchronised;

  assign request = ~reset_n;

  kdir_sync #(
    .WIDTH (1)
  ) u_sync (
    .clk      (clk),
    .data_in  (request),
    .data_out (synchronised)
  );

  // One register per destination, so all of them leave reset in one cycle.
  // They are kept apart in synthesis because each one drives its own region.
  (* keep *)
  logic [OUTPUTS-1:0] distribution_q;

  always_ff @(posedge clk) begin
    distribution_q <= {OUTPUTS{synchronised}};
  end

  assign reset = distribution_q;

endmodule

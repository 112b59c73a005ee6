// ============================================================================
// kdir_arbiter.sv
// Round-robin arbiter with a registered priority
// ============================================================================

module kdir_arbiter #(
  parameter int REQUESTERS = 4
) (
  input  logic                  clk,
  input  logic                  reset,
  input  logic [REQUESTERS-1:0] requests,
  input  logic                  advance,
  output logic [REQUESTERS-1:0] grant
);

  // Requesters at or above the priority mask go first
  logic [REQUESTERS-1:0] priority_q;
  logic [REQUESTERS-1:0] upper;
  logic [REQUESTERS-1:0] chosen;

  assign upper  = requests & priority_q;
  assign chosen = (upper != '0) ? upper : requests;
  assign grant  = chosen & (~chosen + REQUESTERS'(1));

  // After a grant the requesters above the winner take priority
  always_ff @(posedge clk) begin
    if (reset)
      priority_q <= '1;
    else if (advance && (grant != '0))
      priority_q <= ~((grant << 1) - REQUESTERS'(1)) & ~grant;
  end

endmodule

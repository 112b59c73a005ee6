// ============================================================================
// kdir_table_bank.sv
// Probe-ordering table bank of one home row
// ============================================================================

module kdir_table_bank
  import kdir_pkg::*;
  import kdir_top_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  reset,

  // Entry requests from the row's crossbar inputs
  input  logic [SLICES_PER_ROW-1:0]             request,
  output logic [SLICES_PER_ROW-1:0]             token,
  output logic [SLICES_PER_ROW-1:0]             token_next,

  // Entries ended by a fill, a release or a spill result
  input  logic [SLICES_PER_ROW-1:0][1:0]        release_entry
);

  // The entries' contents live in the dispatchers' lookup places, so the bank
  // only counts them. Each slice holds one entry in advance as a token, and
  // a probe that finds its token set takes it at once, so the grant is a
  // register. A free entry goes to one slice without a token each cycle.
  localparam int COUNT_BITS = $clog2(BANK_ENTRIES + 1);

  logic [COUNT_BITS-1:0]     used_q;
  logic [SLICES_PER_ROW-1:0] token_q;
  logic [SLICES_PER_ROW-1:0] taken;
  logic [SLICES_PER_ROW-1:0] hand_out;
  logic [COUNT_BITS-1:0]     released;
  logic                      free_found;

  assign taken      = request & token_q;
  assign token      = token_q;
  // A token in hand now or handed out now, for a slice that takes none now
  assign token_next = token_q | hand_out;
  assign free_found = (used_q != COUNT_BITS'(BANK_ENTRIES));

  kdir_arbiter #(
    .REQUESTERS (SLICES_PER_ROW)
  ) u_arbiter (
    .clk      (clk),
    .reset    (reset),
    .requests (~token_q & {SLICES_PER_ROW{free_found}}),
    .advance  (1'b1),
    .grant    (hand_out)
  );

  logic [2*SLICES_PER_ROW-1:0] release_bits;

  assign release_bits = release_entry;

  always_comb begin
    released = '0;
    for (int index = 0; index < 2*SLICES_PER_ROW; index++) begin
      released = released + COUNT_BITS'(release_bits[index]);
    end
  end

  // Tokens count as used entries
  always_ff @(posedge clk) begin
    if (reset) begin
      used_q  <= '0;
      token_q <= '0;
    end else begin
      used_q  <= used_q + COUNT_BITS'(hand_out != '0) - released;
      token_q <= (token_q & ~taken) | hand_out;
    end
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================

`ifndef SYNTHESIS
  // Set by the first synchronous reset, so that the random start state
  // before it is not checked
  // verilator lint_off PROCASSINIT
  logic reset_seen_q = 1'b0;
  // verilator lint_on PROCASSINIT

  always_ff @(posedge clk) begin
    if (reset)
      reset_seen_q <= 1'b1;
  end

  assert property (@(posedge clk) disable iff (reset || !reset_seen_q) used_q <= COUNT_BITS'(BANK_ENTRIES));
  assert property (@(posedge clk) disable iff (reset || !reset_seen_q) released <= used_q);
  assert property (@(posedge clk) disable iff (reset || !reset_seen_q) (hand_out & (hand_out - 1'b1)) == '0);
`endif

endmodule

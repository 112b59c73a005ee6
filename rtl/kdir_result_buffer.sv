// ============================================================================
// kdir_result_buffer.sv
// Results of one engine waiting for their mesh port
// ============================================================================

module kdir_result_buffer
  import kdir_pkg::*;
  import kdir_top_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  input  logic        test_enable,

  input  response_t   direct,
  input  logic        taken,
  output response_t   candidate,
  output logic [1:0]  count
);

  logic [1:0]                     count_q;
  logic [RESULT_BUFFER_DEPTH-1:0] read_q;
  logic [RESULT_BUFFER_DEPTH-1:0] write_q;
  logic                           pop;
  logic                           push;
  response_t                      oldest;

  // ==========================================================================
  // Pointers
  // ==========================================================================

  assign pop  = taken && (count_q != 2'd0);
  assign push = direct.valid && ((count_q != 2'd0) || !taken);

  // Read and write pointers are one-hot rings
  always_ff @(posedge clk) begin
    if (reset) begin
      count_q <= 2'd0;
      read_q  <= RESULT_BUFFER_DEPTH'(1);
      write_q <= RESULT_BUFFER_DEPTH'(1);
    end else begin
      count_q <= count_q + 2'(push) - 2'(pop);
      if (pop)
        read_q <= {read_q[RESULT_BUFFER_DEPTH-2:0], read_q[RESULT_BUFFER_DEPTH-1]};
      if (push)
        write_q <= {write_q[RESULT_BUFFER_DEPTH-2:0], write_q[RESULT_BUFFER_DEPTH-1]};
    end
  end

  // ==========================================================================
  // Entries, clocked only when written
  // ==========================================================================

  response_t [RESULT_BUFFER_DEPTH-1:0] entry_q;

  for (genvar slot = 0; slot < RESULT_BUFFER_DEPTH; slot++) begin : g_entry
    logic      entry_clk;
    response_t stored_q;

    kdir_clock_gate u_gate (
      .clk         (clk),
      .enable      (push && write_q[slot]),
      .reset       (1'b0),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored_q <= direct;
    end

    assign entry_q[slot] = stored_q;
  end

  // The buffered result is older than the engine's current one
  always_comb begin
    oldest = '0;
    for (int slot = 0; slot < RESULT_BUFFER_DEPTH; slot++) begin
      oldest = oldest | (entry_q[slot] & {$bits(response_t){read_q[slot]}});
    end
  end

  assign candidate = (count_q != 2'd0) ? oldest : direct;
  assign count     = count_q;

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

  // Engine throttling keeps the buffer within its depth
  assert property (@(posedge clk) disable iff (reset || !reset_seen_q) !(push && !pop && (count_q == 2'(RESULT_BUFFER_DEPTH))));
`endif

endmodule

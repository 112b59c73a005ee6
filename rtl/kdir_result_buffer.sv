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
  input  logic        reset_n_raw,

  input  response_t   direct,
  input  logic        taken,
  output response_t   candidate,
  output logic [1:0]  count
);

  response_t [RESULT_BUFFER_DEPTH-1:0] entry_q;
  logic      [1:0]                     count_q;
  logic                                pop;
  logic                                push;
  logic      [1:0]                     write_slot;

  // The buffered result is older than the engine's current one
  assign candidate  = (count_q != 2'd0) ? entry_q[0] : direct;
  assign pop        = taken && (count_q != 2'd0);
  assign push       = direct.valid && ((count_q != 2'd0) || !taken);
  assign write_slot = count_q - 2'(pop);

  always_ff @(posedge clk) begin
    if (reset)
      count_q <= 2'd0;
    else
      count_q <= count_q + 2'(push) - 2'(pop);
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < RESULT_BUFFER_DEPTH; slot++) begin
      if (push && (write_slot == 2'(slot)))
        entry_q[slot] <= direct;
      else if (pop && (slot < RESULT_BUFFER_DEPTH - 1))
        entry_q[slot] <= entry_q[slot + 1];
    end
  end

  assign count = count_q;

  // Engine throttling keeps the buffer within its depth
  assert property (@(posedge clk) disable iff (reset || !reset_n_raw) !(push && !pop && (count_q == 2'(RESULT_BUFFER_DEPTH))));

endmodule

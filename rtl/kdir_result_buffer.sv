// ============================================================================
// kdir_result_buffer.sv
// Results of one engine waiting for their mesh port
// ============================================================================

module kdir_result_buffer
  import kdir_pkg::*;
  import kdir_top_pkg::*;
#(
  // Home results never carry a line, so their entries leave it out
  parameter bit CARRY_LINE = 1'b1
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        test_enable,

  input  response_t              direct,
  input  logic                   due_next,
  input  logic [TICKET_BITS-1:0] due_ticket_next,
  input  logic                   taken,
  output response_t              candidate,
  output logic [1:0]             count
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

  localparam int LINE_WIDTH = CARRY_LINE ? LINE_BITS : 1;

  typedef struct packed {
    logic [2:0]             result;
    logic [TICKET_BITS-1:0] ticket;
    logic [1:0]             state;
    logic [SHARER_BITS-1:0] sharers;
    logic                   corrected;
    logic                   fatal;
    logic [LINE_WIDTH-1:0]  line;
  } stored_t;

  response_t [RESULT_BUFFER_DEPTH-1:0] entry_q;

  for (genvar slot = 0; slot < RESULT_BUFFER_DEPTH; slot++) begin : g_entry
    logic    entry_clk;
    stored_t stored_q;

    kdir_clock_gate u_gate (
      .clk         (clk),
      .enable      (push && write_q[slot]),
      .reset       (1'b0),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored_q.result    <= direct.result;
      stored_q.ticket    <= direct.ticket;
      stored_q.state     <= direct.state;
      stored_q.sharers   <= direct.sharers;
      stored_q.corrected <= direct.corrected;
      stored_q.fatal     <= direct.fatal;
      stored_q.line      <= CARRY_LINE ? LINE_WIDTH'(direct.line) : '0;
    end

    always_comb begin
      entry_q[slot]           = '0;
      entry_q[slot].offered   = 1'b1;
      entry_q[slot].valid     = 1'b1;
      entry_q[slot].result    = stored_q.result;
      entry_q[slot].ticket    = stored_q.ticket;
      entry_q[slot].state     = stored_q.state;
      entry_q[slot].sharers   = stored_q.sharers;
      entry_q[slot].corrected = stored_q.corrected;
      entry_q[slot].fatal     = stored_q.fatal;
      entry_q[slot].line      = CARRY_LINE ? LINE_BITS'(stored_q.line) : '0;
    end
  end

  // The buffered result is older than the engine's current one
  always_comb begin
    oldest = '0;
    for (int slot = 0; slot < RESULT_BUFFER_DEPTH; slot++) begin
      oldest = oldest | (entry_q[slot] & {$bits(response_t){read_q[slot]}});
    end
  end

  // ==========================================================================
  // Offer of the next cycle
  // ==========================================================================

  // The ports arbitrate on the candidate's offer and ticket, so both are
  // registered, prepared for every outcome of this cycle.
  logic                           offered_q;
  logic [TICKET_BITS-1:0]         ticket_q;
  logic [RESULT_BUFFER_DEPTH-1:0] second_read;
  logic [TICKET_BITS-1:0]         second_ticket;
  logic [1:0]                     count_next;
  logic [TICKET_BITS-1:0]         ticket_next;

  assign second_read = {read_q[RESULT_BUFFER_DEPTH-2:0], read_q[RESULT_BUFFER_DEPTH-1]};
  assign count_next  = count_q + 2'(push) - 2'(pop);

  always_comb begin
    second_ticket = '0;
    for (int slot = 0; slot < RESULT_BUFFER_DEPTH; slot++) begin
      second_ticket = second_ticket | (entry_q[slot].ticket & {TICKET_BITS{second_read[slot]}});
    end
  end

  always_comb begin
    if (count_next == 2'd0)
      ticket_next = due_ticket_next;
    else if ((count_q == 2'd0) || (pop && (count_q == 2'd1)))
      ticket_next = direct.ticket;
    else if (pop)
      ticket_next = second_ticket;
    else
      ticket_next = oldest.ticket;
  end

  always_ff @(posedge clk) begin
    if (reset)
      offered_q <= 1'b0;
    else
      offered_q <= (count_next != 2'd0) || due_next;
  end

  always_ff @(posedge clk) begin
    ticket_q <= ticket_next;
  end

  always_comb begin
    candidate         = (count_q != 2'd0) ? oldest : direct;
    candidate.offered = offered_q;
    candidate.ticket  = ticket_q;
  end

  assign count = count_q;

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

  // A result is offered to the ports from registers before it arrives
  assert property (@(posedge clk) disable iff (reset || !reset_seen_q) !(direct.valid) || direct.offered);
  assert property (@(posedge clk) disable iff (reset || !reset_seen_q) offered_q == ((count_q != 2'd0) || direct.offered));
  assert property (@(posedge clk) disable iff (reset || !reset_seen_q)
    !offered_q || (ticket_q == ((count_q != 2'd0) ? oldest.ticket : direct.ticket)));
`endif

endmodule

// ============================================================================
// kdir_result_buffer.sv
// Results of one engine waiting for their mesh port
// ============================================================================

module kdir_result_buffer
  import kdir_pkg::*;
  import kdir_top_pkg::*;
#(
  // Home results never carry a line, so their entries leave it out
  parameter bit CARRY_LINE = 1'b1,
  parameter int DEPTH      = RESULT_BUFFER_DEPTH,
  localparam int COUNT_BITS = $clog2(DEPTH + 1)
) (
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   test_enable,

  input  response_t              direct,
  input  logic                   due_next,
  input  logic [TICKET_BITS-1:0] due_ticket_next,
  input  logic                   taken,
  output response_t              candidate,
  output logic [COUNT_BITS-1:0]  count
);

  logic [COUNT_BITS-1:0] count_q;
  logic [COUNT_BITS-1:0] remaining;
  logic [DEPTH-1:0]      read_q;
  logic [DEPTH-1:0]      write_q;
  logic                  taken_q;
  logic                  head_valid;
  logic                  pop;
  logic                  push;

  // ==========================================================================
  // Pointers
  // ==========================================================================

  // Every result from the engine is stored, also one taken as it arrives.
  // The take is registered, and the taken result is dropped a cycle later,
  // so the ports' choice reaches no further than a flop. The result being
  // dropped is no longer shown.
  assign pop        = taken_q;
  assign push       = direct.valid;
  assign remaining  = count_q - COUNT_BITS'(pop);
  assign head_valid = (remaining != '0) || direct.valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      count_q <= '0;
      taken_q <= 1'b0;
      read_q  <= DEPTH'(1);
      write_q <= DEPTH'(1);
    end else begin
      count_q <= count_q + COUNT_BITS'(push) - COUNT_BITS'(pop);
      taken_q <= taken && head_valid;
      if (pop)
        read_q <= {read_q[DEPTH-2:0], read_q[DEPTH-1]};
      if (push)
        write_q <= {write_q[DEPTH-2:0], write_q[DEPTH-1]};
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

  response_t [DEPTH-1:0] entry_q;

  for (genvar slot = 0; slot < DEPTH; slot++) begin : g_entry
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

  // The oldest result still to be taken is shown, ahead of the engine's
  // current one
  logic [DEPTH-1:0]       shown_read;
  logic [DEPTH-1:0]       after_read;
  response_t              shown;
  logic [TICKET_BITS-1:0] after_ticket;

  assign shown_read = pop ? {read_q[DEPTH-2:0], read_q[DEPTH-1]} : read_q;
  assign after_read = {shown_read[DEPTH-2:0], shown_read[DEPTH-1]};

  always_comb begin
    shown        = '0;
    after_ticket = '0;
    for (int slot = 0; slot < DEPTH; slot++) begin
      shown        = shown | (entry_q[slot] & {$bits(response_t){shown_read[slot]}});
      after_ticket = after_ticket | (entry_q[slot].ticket & {TICKET_BITS{after_read[slot]}});
    end
  end

  // ==========================================================================
  // Offer of the next cycle
  // ==========================================================================

  // Only registers decide which result is shown next, for both outcomes of
  // this cycle's take. When the buffer runs empty the engine's result of
  // this cycle is named before its valid is known, and a port that takes
  // nothing for it has lost no result, because engine results are at least
  // two cycles apart.
  logic                   next_offered;
  logic [TICKET_BITS-1:0] next_ticket;
  logic                   taken_offered;
  logic [TICKET_BITS-1:0] taken_ticket;
  logic [TICKET_BITS-1:0] engine_ticket;

  assign engine_ticket = direct.offered ? direct.ticket : due_ticket_next;
  assign next_offered  = (remaining != '0) || direct.offered || due_next;
  assign next_ticket   = (remaining != '0) ? shown.ticket : engine_ticket;
  assign taken_offered = (remaining > COUNT_BITS'(1)) || ((remaining == COUNT_BITS'(1)) && (direct.offered || due_next));
  assign taken_ticket  = (remaining > COUNT_BITS'(1)) ? after_ticket : engine_ticket;

  always_comb begin
    candidate                    = (remaining != '0) ? shown : direct;
    candidate.valid              = head_valid;
    candidate.offered            = next_offered;
    candidate.offered_if_valid   = (remaining == '0) && direct.offered;
    candidate.ticket             = next_ticket;
    candidate.offered_after_take = taken_offered;
    candidate.ticket_after_take  = taken_ticket;
  end

  // A result dropped in this cycle leaves its place free for the engine
  assign count = remaining;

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
  assert property (@(posedge clk) disable iff (reset || !reset_seen_q) !(push && !pop && (count_q == COUNT_BITS'(DEPTH))));
  assert property (@(posedge clk) disable iff (reset || !reset_seen_q) !pop || (count_q != '0));

  // Engine results are announced from registers and stand two cycles apart
  assert property (@(posedge clk) disable iff (reset || !reset_seen_q) !(direct.valid) || direct.offered);
  assert property (@(posedge clk) disable iff (reset || !reset_seen_q) !(direct.offered && due_next));
`endif

endmodule

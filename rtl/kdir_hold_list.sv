// ============================================================================
// kdir_hold_list.sv
// Displaced lines awaiting their completion
// ============================================================================

module kdir_hold_list
  import kdir_pkg::*;
  import kdir_top_pkg::*;
(
  input  logic                                      clk,
  input  logic                                      reset,
  input  logic                                      test_enable,

  // Reservations by victims forwarded to this row's spill engines
  output logic [SLICES_PER_ROW-1:0]                 victim_allowed,
  input  logic [SLICES_PER_ROW-1:0]                 victim_forwarded,

  // Insert results of this row's spill engines
  input  logic [SLICES_PER_ROW-1:0]                 insert_done,
  input  hold_entry_t [SLICES_PER_ROW-1:0]          displaced,

  input  hold_entry_t [PORTS-1:0]                   completions,
  output hold_entry_t [HOLD_PLACES-1:0]             entries
);

  localparam int COUNT_BITS = $clog2(HOLD_PLACES + 1);

  logic [HOLD_PLACES-1:0]                  valid_q;
  logic [HOLD_PLACES-1:0][LINE_BITS-1:0]   line_q;
  logic [COUNT_BITS-1:0]                   reserved_q;
  logic [COUNT_BITS-1:0]                   free_q;

  // ==========================================================================
  // Entry writes
  // ==========================================================================

  logic [HOLD_PLACES-1:0]                  write;
  logic [HOLD_PLACES-1:0][LINE_BITS-1:0]   write_line;
  logic [HOLD_PLACES-1:0]                  complete;
  logic [HOLD_PLACES-1:0]                  valid_next;

  // Each displacement takes the lowest place not taken by an earlier engine
  always_comb begin
    logic [HOLD_PLACES-1:0] taken;
    taken      = valid_q;
    write      = '0;
    write_line = '0;
    for (int engine = 0; engine < SLICES_PER_ROW; engine++) begin
      logic placed;
      placed = 1'b0;
      for (int entry = 0; entry < HOLD_PLACES; entry++) begin
        if (displaced[engine].valid && !placed && !taken[entry]) begin
          placed            = 1'b1;
          taken[entry]      = 1'b1;
          write[entry]      = 1'b1;
          write_line[entry] = displaced[engine].line;
        end
      end
    end
  end

  always_comb begin
    for (int entry = 0; entry < HOLD_PLACES; entry++) begin
      complete[entry] = 1'b0;
      for (int port = 0; port < PORTS; port++) begin
        if (completions[port].valid && (completions[port].line == line_q[entry]))
          complete[entry] = valid_q[entry];
      end
    end
  end

  assign valid_next = (valid_q & ~complete) | write;

  // ==========================================================================
  // Reservations
  // ==========================================================================

  logic [COUNT_BITS-1:0] reserved_next;
  logic [COUNT_BITS-1:0] used_next;

  always_comb begin
    reserved_next = reserved_q;
    for (int engine = 0; engine < SLICES_PER_ROW; engine++) begin
      reserved_next = reserved_next + COUNT_BITS'(victim_forwarded[engine]) - COUNT_BITS'(insert_done[engine]);
    end
    used_next = reserved_next;
    for (int entry = 0; entry < HOLD_PLACES; entry++) begin
      used_next = used_next + COUNT_BITS'(valid_next[entry]);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      valid_q    <= '0;
      reserved_q <= '0;
      free_q     <= COUNT_BITS'(HOLD_PLACES);
    end else begin
      valid_q    <= valid_next;
      reserved_q <= reserved_next;
      free_q     <= COUNT_BITS'(HOLD_PLACES) - used_next;
    end
  end

  // Engine i may take a place only if one is left after engines below it
  always_comb begin
    for (int engine = 0; engine < SLICES_PER_ROW; engine++) begin
      victim_allowed[engine] = (free_q > COUNT_BITS'(engine));
    end
  end

  for (genvar entry = 0; entry < HOLD_PLACES; entry++) begin : g_entry
    logic entry_clk;

    kdir_clock_gate u_gate (
      .clk         (clk),
      .enable      (write[entry]),
      .reset       (reset),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    logic [LINE_BITS-1:0] entry_q;

    always_ff @(posedge entry_clk) begin
      entry_q <= write_line[entry];
    end

    assign line_q[entry] = entry_q;

    assign entries[entry].valid = valid_q[entry];
    assign entries[entry].line  = line_q[entry];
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

  assert property (@(posedge clk) disable iff (reset || !reset_seen_q) reserved_q <= COUNT_BITS'(HOLD_PLACES));
  assert property (@(posedge clk) disable iff (reset || !reset_seen_q) free_q <= COUNT_BITS'(HOLD_PLACES));

  for (genvar engine = 0; engine < SLICES_PER_ROW; engine++) begin : g_reserved
    assert property (@(posedge clk) disable iff (reset || !reset_seen_q) !(displaced[engine].valid) || (insert_done[engine]));
  end

  for (genvar first = 0; first < HOLD_PLACES; first++) begin : g_unique
    for (genvar second = first + 1; second < HOLD_PLACES; second++) begin : g_pair
      assert property (@(posedge clk) disable iff (reset || !reset_seen_q)
        !(valid_q[first] && valid_q[second]) || (line_q[first] != line_q[second]));
    end
  end
`endif

endmodule

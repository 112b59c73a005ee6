// ============================================================================
// kdir_hold_list.sv
// Displaced lines awaiting their completion
// ============================================================================

module kdir_hold_list
  import kdir_pkg::*;
  import kdir_top_pkg::*;
(
  input  logic                                             clk,
  input  logic                                             reset,
  input  logic                                             test_enable,

  // Reservations by victims forwarded to this row's spill engines
  output logic [SLICES_PER_ROW-1:0]                        victim_allowed,
  output logic [SLICES_PER_ROW-1:0][HOLD_PLACE_BITS-1:0]   victim_place,
  input  logic [SLICES_PER_ROW-1:0]                        victim_forwarded,

  // Insert results of this row's spill engines
  input  logic [SLICES_PER_ROW-1:0]                        insert_done,
  input  logic [SLICES_PER_ROW-1:0][HOLD_PLACE_BITS-1:0]   insert_place,
  input  hold_entry_t [SLICES_PER_ROW-1:0]                 displaced,

  input  hold_entry_t [PORTS-1:0]                          completions,
  output hold_key_t [HOLD_PLACES-1:0]                      keys
);

  localparam int BANK_BITS = $clog2(HOLD_BANKS);

  logic [HOLD_PLACES-1:0]                          held_q;
  logic [HOLD_PLACES-1:0]                          reserved_q;
  logic [HOLD_PLACES-1:0][LINE_BITS-1:0]           line_q;
  logic [BANK_BITS-1:0]                            rotation_q;
  logic [HOLD_PLACES-1:0]                          pending;
  logic [HOLD_PLACES-1:0]                          pending_q;

  // ==========================================================================
  // Offers, registered
  // ==========================================================================

  // Offers for the next cycle are prepared from registered state. Places
  // offered now may be taken now, so they are left out, as are places that
  // the current results may change. Each engine is offered the lowest free
  // place of one bank, rotating every cycle.
  logic [HOLD_PLACES-1:0]                           offered;
  logic [HOLD_PLACES-1:0]                           open_next;
  logic [HOLD_BANKS-1:0]                            bank_free;
  logic [HOLD_BANKS-1:0][HOLD_PLACE_BITS-1:0]       bank_place;
  logic [SLICES_PER_ROW-1:0]                        allowed_q;
  logic [SLICES_PER_ROW-1:0][HOLD_PLACE_BITS-1:0]   offer_place_q;

  always_comb begin
    offered = '0;
    for (int engine = 0; engine < SLICES_PER_ROW; engine++) begin
      if (allowed_q[engine])
        offered = offered | (HOLD_PLACES'(1) << offer_place_q[engine]);
    end
  end

  assign open_next = ~(held_q | reserved_q | pending_q | offered);

  always_comb begin
    for (int bank = 0; bank < HOLD_BANKS; bank++) begin
      bank_free[bank]  = 1'b0;
      bank_place[bank] = '0;
      for (int slot = HOLD_BANK_PLACES - 1; slot >= 0; slot--) begin
        if (open_next[bank * HOLD_BANK_PLACES + slot]) begin
          bank_free[bank]  = 1'b1;
          bank_place[bank] = HOLD_PLACE_BITS'(bank * HOLD_BANK_PLACES + slot);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      rotation_q <= '0;
      allowed_q  <= '0;
    end else begin
      rotation_q <= rotation_q + 1'b1;
      for (int engine = 0; engine < SLICES_PER_ROW; engine++) begin
        allowed_q[engine] <= bank_free[BANK_BITS'(engine) + rotation_q + 1'b1];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int engine = 0; engine < SLICES_PER_ROW; engine++) begin
      offer_place_q[engine] <= bank_place[BANK_BITS'(engine) + rotation_q + 1'b1];
    end
  end

  assign victim_allowed = allowed_q;
  assign victim_place   = offer_place_q;

  // ==========================================================================
  // Place updates
  // ==========================================================================

  // A reservation is recorded a cycle after the victim leaves, so the
  // crossbar's choice stops at a register. Its place is kept out of the
  // offers in the meantime, as a one-hot pending vector.
  logic [HOLD_PLACES-1:0] forwarded;

  always_comb begin
    for (int place = 0; place < HOLD_PLACES; place++) begin
      forwarded[place] = 1'b0;
      for (int engine = 0; engine < SLICES_PER_ROW; engine++) begin
        if (victim_forwarded[engine] && (victim_place[engine] == HOLD_PLACE_BITS'(place)))
          forwarded[place] = 1'b1;
      end
    end
  end

  assign pending = pending_q;

  logic [HOLD_PLACES-1:0]                 settle;
  logic [HOLD_PLACES-1:0]                 write;
  logic [HOLD_PLACES-1:0][LINE_BITS-1:0]  write_line;
  logic [HOLD_PLACES-1:0]                 complete;

  always_comb begin
    for (int place = 0; place < HOLD_PLACES; place++) begin
      settle[place]     = 1'b0;
      write[place]      = 1'b0;
      write_line[place] = '0;
      for (int engine = 0; engine < SLICES_PER_ROW; engine++) begin
        if (insert_done[engine] && (insert_place[engine] == HOLD_PLACE_BITS'(place))) begin
          settle[place]     = 1'b1;
          write[place]      = displaced[engine].valid;
          write_line[place] = displaced[engine].line;
        end
      end
    end
  end

  always_comb begin
    for (int place = 0; place < HOLD_PLACES; place++) begin
      complete[place] = 1'b0;
      for (int port = 0; port < PORTS; port++) begin
        if (completions[port].valid && (completions[port].line == line_q[place]))
          complete[place] = held_q[place];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      held_q      <= '0;
      reserved_q  <= '0;
      pending_q   <= '0;
    end else begin
      held_q      <= (held_q & ~complete) | write;
      reserved_q  <= (reserved_q & ~settle) | pending;
      pending_q   <= forwarded;
    end
  end

  for (genvar place = 0; place < HOLD_PLACES; place++) begin : g_place
    logic place_clk;

    kdir_clock_gate u_gate (
      .clk         (clk),
      .enable      (write[place]),
      .reset       (reset),
      .test_enable (test_enable),
      .gated_clk   (place_clk)
    );

    logic [LINE_BITS-1:0] place_q;

    always_ff @(posedge place_clk) begin
      place_q <= write_line[place];
    end

    assign line_q[place] = place_q;

    assign keys[place].valid = held_q[place];
    assign keys[place].key   = hold_key(line_q[place]);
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

  assert property (@(posedge clk) disable iff (reset || !reset_seen_q) (held_q & reserved_q) == '0);
  assert property (@(posedge clk) disable iff (reset || !reset_seen_q) (settle & ~reserved_q) == '0);
  assert property (@(posedge clk) disable iff (reset || !reset_seen_q) (pending & (held_q | reserved_q)) == '0);
  assert property (@(posedge clk) disable iff (reset || !reset_seen_q) (settle & pending) == '0);

  for (genvar engine = 0; engine < SLICES_PER_ROW; engine++) begin : g_engine
    assert property (@(posedge clk) disable iff (reset || !reset_seen_q) !(displaced[engine].valid) || (insert_done[engine]));
  end

  for (genvar first = 0; first < HOLD_PLACES; first++) begin : g_unique
    for (genvar second = first + 1; second < HOLD_PLACES; second++) begin : g_pair
      assert property (@(posedge clk) disable iff (reset || !reset_seen_q)
        !(held_q[first] && held_q[second]) || (line_q[first] != line_q[second]));
    end
  end
`endif

endmodule

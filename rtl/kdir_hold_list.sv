// ============================================================================
// kdir_hold_list.sv
// Displaced lines awaiting their completion
// ============================================================================

module kdir_hold_list
  import kdir_pkg::*;
  import kdir_top_pkg::*;
#(
  parameter int ROW = 0
) (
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
  output hold_key_t [HOLD_PLACES-1:0]                      keys,
  output hold_key_t [HOLD_PLACES-1:0]                      exact_keys,

  // Parked lookups: requests of both rows' hold checks, and returns into
  // the slice queues and ends of returned lookups, gathered from every
  // dispatcher by place
  input  park_request_t [ROWS-1:0]                         park_requests,
  output park_answer_t [ROWS-1:0]                          park_answers,
  input  logic [HOLD_PLACES-1:0]                           returned,
  input  logic [HOLD_PLACES-1:0]                           finished,
  output park_call_t                                       call
);

  localparam int BANK_BITS = $clog2(HOLD_BANKS);

  logic [HOLD_PLACES-1:0]                          held_q;
  logic [HOLD_PLACES-1:0]                          draining_q;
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

  assign open_next = ~(held_q | draining_q | reserved_q | pending_q | offered);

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

  // ==========================================================================
  // Parked lookups
  // ==========================================================================

  // A lookup of a held line leaves its slice queue and waits at its port,
  // parked on a place of its spill row's list. Each place counts the lookups
  // parked on it and the turns served. After the completion the place
  // drains: it calls its parked lookups back one at a time, in the order
  // they parked, and calls the next only when the last has been dispatched
  // to its end. The place keeps its key on the list until every lookup
  // parked on it has been served, so later lookups of the line park behind
  // them and none passes them. All lookups of one key park on one place:
  // the one that has lookups parked, else the lowest that holds the key.
  // A lookup called back whose line has been displaced again parks in front
  // again, taking back its turn, and the place calls no one while another
  // place holds its key.
  logic [HOLD_PLACES-1:0][TURN_BITS-1:0] park_count_q;
  logic [HOLD_PLACES-1:0][TURN_BITS-1:0] serve_count_q;
  logic [HOLD_PLACES-1:0]                flight_q;
  logic [HOLD_PLACES-1:0]                waiting_turns;
  logic [HOLD_PLACES-1:0]                key_valid;

  assign key_valid = held_q | draining_q;

  always_comb begin
    for (int place = 0; place < HOLD_PLACES; place++) begin
      waiting_turns[place] = (park_count_q[place] != serve_count_q[place]) || flight_q[place];
    end
  end

  // Target place of each request, among the places whose key matched in the
  // check's compare and that still list a key. The compare is at most two
  // cycles old, and a place takes longer than that to be freed, reserved
  // and written with another line, so a place still listed holds the key
  // compared. A place entered since is left out, as if entered a cycle later.
  logic [ROWS-1:0][HOLD_PLACES-1:0]      request_target;
  logic [ROWS-1:0]                       request_accepted;
  logic [ROWS-1:0]                       request_front;
  logic [ROWS-1:0][TURN_BITS-1:0]        request_turn;
  logic [ROWS-1:0][HOLD_PLACE_BITS-1:0]  target_place;

  function automatic logic [HOLD_PLACES-1:0] lowest(input logic [HOLD_PLACES-1:0] value);
    return value & ~(value - 1'b1);
  endfunction

  for (genvar request = 0; request < ROWS; request++) begin : g_request
    park_request_t              asked;
    logic [HOLD_PLACES-1:0]     asked_match;
    logic                       mine;
    logic [HOLD_PLACES-1:0]     match;
    logic [HOLD_PLACES-1:0]     target;
    logic [TURN_BITS-1:0]       own_turn;
    logic [HOLD_PLACE_BITS-1:0] own_place;

    assign asked = park_requests[request];
    assign mine        = asked.valid && (asked.row == 1'(ROW));
    assign asked_match = asked.match;

    always_comb begin
      for (int place = 0; place < HOLD_PLACES; place++) begin
        match[place] = mine && key_valid[place] && asked_match[place];
      end
      if (mine && asked.front)
        target = flight_q & (HOLD_PLACES'(1) << asked.place);
      else if ((match & waiting_turns) != '0)
        target = lowest(match & waiting_turns);
      else
        target = lowest(match);
      own_turn  = '0;
      own_place = '0;
      for (int place = 0; place < HOLD_PLACES; place++) begin
        if (target[place]) begin
          own_turn  = asked.front ? (serve_count_q[place] - 1'b1) : park_count_q[place];
          own_place = HOLD_PLACE_BITS'(place);
        end
      end
    end

    assign request_front[request]    = mine && asked.front;
    assign request_target[request]   = target;
    assign request_accepted[request] = (target != '0);
    assign request_turn[request]     = own_turn;
    assign target_place[request]     = own_place;
  end

  // Turns: a second request for the same place in a cycle takes the next,
  // and a lookup back in front takes the turn it was served
  logic [HOLD_PLACES-1:0][1:0]           parks;
  logic [HOLD_PLACES-1:0]                fronts;
  logic [ROWS-1:0][TURN_BITS-1:0]        turn;
  logic                                  second_same;

  assign second_same = request_accepted[0] && request_accepted[1] && !request_front[0] && !request_front[1]
                    && (request_target[0] == request_target[1]);
  assign turn[0]     = request_turn[0];
  assign turn[1]     = request_turn[1] + TURN_BITS'(second_same);

  always_comb begin
    for (int place = 0; place < HOLD_PLACES; place++) begin
      parks[place]  = 2'(request_accepted[0] && !request_front[0] && request_target[0][place])
                    + 2'(request_accepted[1] && !request_front[1] && request_target[1][place]);
      fronts[place] = (request_front[0] && request_target[0][place]) || (request_front[1] && request_target[1][place]);
    end
  end

  logic [HOLD_PLACES-1:0][TURN_BITS-1:0] park_next;
  logic [HOLD_PLACES-1:0][TURN_BITS-1:0] serve_next;
  logic [HOLD_PLACES-1:0]                flight_next;

  always_comb begin
    for (int place = 0; place < HOLD_PLACES; place++) begin
      park_next[place]   = park_count_q[place] + TURN_BITS'(parks[place]);
      serve_next[place]  = serve_count_q[place] + TURN_BITS'(returned[place]) - TURN_BITS'(fronts[place]);
      flight_next[place] = (flight_q[place] && !finished[place] && !fronts[place]) || returned[place];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      park_count_q  <= '0;
      serve_count_q <= '0;
      flight_q      <= '0;
      draining_q    <= '0;
    end else begin
      park_count_q  <= park_next;
      serve_count_q <= serve_next;
      flight_q      <= flight_next;
      for (int place = 0; place < HOLD_PLACES; place++) begin
        draining_q[place] <= (draining_q[place] || complete[place])
                          && ((park_next[place] != serve_next[place]) || flight_next[place]);
      end
    end
  end

  for (genvar request = 0; request < ROWS; request++) begin : g_answer
    always_ff @(posedge clk) begin
      park_answers[request].accepted <= !reset && request_accepted[request];
      park_answers[request].place    <= target_place[request];
      park_answers[request].turn     <= turn[request];
    end
  end

  // Calls: a draining place with a lookup parked and none in dispatch, one
  // a cycle, round-robin. The candidate is registered, and its call is
  // dropped while another place holds its key, because the lookup would
  // only be returned again.
  logic [HOLD_PLACES-1:0]     calling;
  logic [HOLD_PLACES-1:0]     call_grant;
  logic                       candidate_valid_q;
  logic [HOLD_PLACE_BITS-1:0] candidate_q;
  logic                       shadowed;
  park_call_t                 call_q;

  always_comb begin
    for (int place = 0; place < HOLD_PLACES; place++) begin
      calling[place] = draining_q[place] && !flight_q[place] && (park_count_q[place] != serve_count_q[place]);
    end
  end

  kdir_arbiter #(
    .REQUESTERS (HOLD_PLACES)
  ) u_call_arbiter (
    .clk      (clk),
    .reset    (reset),
    .requests (calling),
    .advance  (1'b1),
    .grant    (call_grant)
  );

  always_ff @(posedge clk) begin
    if (reset)
      candidate_valid_q <= 1'b0;
    else
      candidate_valid_q <= (calling != '0);
    candidate_q <= '0;
    for (int place = 0; place < HOLD_PLACES; place++) begin
      if (call_grant[place])
        candidate_q <= HOLD_PLACE_BITS'(place);
    end
  end

  always_comb begin
    shadowed = 1'b0;
    for (int place = 0; place < HOLD_PLACES; place++) begin
      if (held_q[place] && (hold_key(line_q[place]) == hold_key(line_q[candidate_q])))
        shadowed = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset)
      call_q.valid <= 1'b0;
    else
      call_q.valid <= candidate_valid_q && calling[candidate_q] && !shadowed;
    call_q.place <= HOLD_INDEX_BITS'({1'(ROW), candidate_q});
    call_q.turn  <= serve_count_q[candidate_q];
  end

  assign call = call_q;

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

    assign keys[place].valid       = key_valid[place];
    assign keys[place].key         = hold_key(line_q[place]);
    assign exact_keys[place].valid = held_q[place];
    assign exact_keys[place].key   = hold_key(line_q[place]);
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
  assert property (@(posedge clk) disable iff (reset || !reset_seen_q) (draining_q & (held_q | reserved_q | pending_q)) == '0);
  assert property (@(posedge clk) disable iff (reset || !reset_seen_q) (flight_q & ~draining_q) == '0);
  assert property (@(posedge clk) disable iff (reset || !reset_seen_q) ((returned | finished) & ~draining_q) == '0);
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

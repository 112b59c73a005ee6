// ============================================================================
// kdir_port.sv
// Mesh port: pin register, input queue, response places
// ============================================================================

module kdir_port
  import kdir_pkg::*;
  import kdir_top_pkg::*;
#(
  parameter int PORT = 0
) (
  input  logic                                  clk,
  input  logic                                  reset,
  input  logic                                  test_enable,
  input  logic                                  ready,

  // Mesh stop
  input  logic                                  req_valid,
  input  logic [REQ_FLIT_BITS-1:0]              req_flit,
  output logic                                  req_credit,
  output logic                                  rsp_valid,
  output logic [RSP_FLIT_BITS-1:0]              rsp_flit,
  input  logic                                  rsp_credit,

  // Hashing and hold lists
  input  logic [2:0][LINE_BITS-1:0]             home_masks,
  input  logic [2:0][LINE_BITS-1:0]             spill_masks,
  input  hold_entry_t [2*HOLD_PLACES-1:0]       holds,

  // Arrival order
  input  logic [ORDER_BITS-1:0]                 arrival_order,
  input  logic [SLICES-1:0][ORDER_BITS-1:0]     serve_order,
  input  logic                                  arrival_admitted,
  input  logic                                  offer_accepted,
  output arrival_t                              arrival,
  output arrival_t                              offer,
  output hold_entry_t                           completion,

  // Results
  input  response_t [ENGINES-1:0]               candidates,
  output logic [ENGINES-1:0]                    taken,
  input  home_event_t [SLICES-1:0]              home_events,
  input  home_event_t [SLICES-1:0]              insert_events,
  output logic [RESPONSE_PAIRS-1:0]             back_busy,
  output logic                                  credits_returned
);

  localparam logic [1:0] PORT_NUMBER = 2'(PORT);

  // ==========================================================================
  // Pin register
  // ==========================================================================

  logic                     pin_valid_q;
  logic [52:0]              pin_flit_q;
  logic                     lookup_valid;
  logic                     completion_valid;
  logic [LINE_BITS-1:0]     pin_line;
  logic [STOP_BITS-1:0]     pin_stop;
  logic [TRANSACTION_BITS-1:0] pin_transaction;
  logic [CORE_BITS-1:0]     pin_core;
  logic [1:0]               pin_opcode;

  always_ff @(posedge clk) begin
    if (reset)
      pin_valid_q <= 1'b0;
    else
      pin_valid_q <= req_valid;
  end

  always_ff @(posedge clk) begin
    pin_flit_q <= req_flit[52:0];
  end

  assign pin_line         = pin_flit_q[REQ_LINE_LSB +: LINE_BITS];
  assign pin_stop         = pin_flit_q[REQ_STOP_LSB +: STOP_BITS];
  assign pin_transaction  = pin_flit_q[REQ_TRANSACTION_LSB +: TRANSACTION_BITS];
  assign pin_core         = pin_flit_q[REQ_CORE_LSB +: CORE_BITS];
  assign pin_opcode       = pin_flit_q[REQ_OPCODE_LSB +: 2];
  assign lookup_valid     = pin_valid_q && !pin_flit_q[REQ_CLASS_BIT];
  assign completion_valid = pin_valid_q && pin_flit_q[REQ_CLASS_BIT];

  assign completion.valid = completion_valid;
  assign completion.line  = pin_line;

  // ==========================================================================
  // Hash and hold filter
  // ==========================================================================

  logic [SLICE_BITS-1:0] pin_home;
  logic [SLICE_BITS-1:0] pin_spill;
  logic                  pin_held;

  kdir_hash u_hash (
    .line        (pin_line),
    .home_masks  (home_masks),
    .spill_masks (spill_masks),
    .home        (pin_home),
    .spill       (pin_spill)
  );

  // Set index only: a false match sends the lookup through its queue, where
  // the held flag is checked again on the full line.
  always_comb begin
    pin_held = 1'b0;
    for (int index = 0; index < 2*HOLD_PLACES; index++) begin
      if (holds[index].valid && (holds[index].line[SET_BITS-1:0] == pin_line[SET_BITS-1:0]))
        pin_held = 1'b1;
    end
  end

  // ==========================================================================
  // Response pairs
  // ==========================================================================

  logic [RESPONSE_PAIRS-1:0] busy_q;
  logic [RESPONSE_PAIRS-1:0] response_ready_q;
  logic [RESPONSE_PAIRS-1:0] response_done_q;
  logic [RESPONSE_PAIRS-1:0] victim_out_q;
  logic [RESPONSE_PAIRS-1:0] back_ready_q;
  logic [RESPONSE_PAIRS-1:0] home_corrected_q;
  logic [RESPONSE_PAIRS-1:0] home_fatal_q;
  logic [PAIR_BITS-1:0]      next_pair_q;
  logic [TICKET_BITS-1:0]    pin_ticket;

  assign pin_ticket = {1'b0, PORT_NUMBER, next_pair_q, 1'b0};

  // Lookup fields kept for the response
  typedef struct packed {
    logic [LINE_BITS-1:0]        line;
    logic [STOP_BITS-1:0]        stop;
    logic [TRANSACTION_BITS-1:0] transaction;
    logic [CORE_BITS-1:0]        core;
    logic [1:0]                  opcode;
  } information_t;

  typedef struct packed {
    logic [2:0]             result;
    logic [1:0]             state;
    logic [SHARER_BITS-1:0] sharers;
    logic                   corrected;
    logic                   fatal;
  } outcome_t;

  typedef struct packed {
    logic [LINE_BITS-1:0]   line;
    logic [1:0]             state;
    logic [SHARER_BITS-1:0] sharers;
  } displaced_t;

  information_t [RESPONSE_PAIRS-1:0] information_q;
  outcome_t     [RESPONSE_PAIRS-1:0] outcome_q;
  displaced_t   [RESPONSE_PAIRS-1:0] displaced_q;

  information_t pin_information;

  assign pin_information.line        = pin_line;
  assign pin_information.stop        = pin_stop;
  assign pin_information.transaction = pin_transaction;
  assign pin_information.core        = pin_core;
  assign pin_information.opcode      = pin_opcode;

  // ==========================================================================
  // Intake of one result per cycle
  // ==========================================================================

  logic [ENGINES-1:0] intake_requests;
  logic [ENGINES-1:0] intake_grant;
  response_t          intake;

  always_comb begin
    for (int engine = 0; engine < ENGINES; engine++) begin
      intake_requests[engine] = candidates[engine].valid && (ticket_port(candidates[engine].ticket) == PORT_NUMBER);
    end
  end

  kdir_arbiter #(
    .REQUESTERS (ENGINES)
  ) u_intake_arbiter (
    .clk      (clk),
    .reset    (reset),
    .requests (intake_requests),
    .advance  (1'b1),
    .grant    (intake_grant)
  );

  always_comb begin
    intake = '0;
    for (int engine = 0; engine < ENGINES; engine++) begin
      if (intake_grant[engine])
        intake = intake | candidates[engine];
    end
  end

  assign taken = intake_grant;

  logic [PAIR_BITS-1:0] intake_pair;
  logic                 intake_back;

  assign intake_pair = ticket_pair(intake.ticket);
  assign intake_back = intake.ticket[TICKET_PLACE_BIT];

  // ==========================================================================
  // Sending
  // ==========================================================================

  logic [$clog2(RSP_CREDITS+1)-1:0] credit_count_q;
  logic                             credit_in_q;
  logic [2*RESPONSE_PAIRS-1:0]      stored_requests;
  logic [2*RESPONSE_PAIRS-1:0]      stored_grant;
  logic                             can_send;
  logic                             send_stored;
  logic                             send_intake;
  logic                             send;
  logic                             store_intake;
  logic [PAIR_BITS-1:0]             send_pair;
  logic                             send_back;

  always_comb begin
    for (int pair = 0; pair < RESPONSE_PAIRS; pair++) begin
      stored_requests[2*pair]   = response_ready_q[pair];
      stored_requests[2*pair+1] = back_ready_q[pair];
    end
  end

  kdir_arbiter #(
    .REQUESTERS (2*RESPONSE_PAIRS)
  ) u_send_arbiter (
    .clk      (clk),
    .reset    (reset),
    .requests (stored_requests),
    .advance  (send_stored),
    .grant    (stored_grant)
  );

  // Stored flits go first; a new result goes straight out when none waits
  assign can_send     = (credit_count_q != '0);
  assign send_stored  = can_send && (stored_requests != '0);
  assign send_intake  = can_send && (stored_requests == '0) && intake.valid;
  assign send         = send_stored || send_intake;
  assign store_intake = intake.valid && !send_intake;

  always_comb begin
    send_pair = intake_pair;
    send_back = intake_back;
    if (send_stored) begin
      send_pair = '0;
      send_back = 1'b0;
      for (int place = 0; place < 2*RESPONSE_PAIRS; place++) begin
        if (stored_grant[place]) begin
          send_pair = PAIR_BITS'(place / 2);
          send_back = place[0];
        end
      end
    end
  end

  // Flit assembly
  information_t send_information;
  outcome_t     send_outcome;
  displaced_t   send_displaced;
  logic [RSP_FLIT_BITS-1:0] next_flit;

  assign send_information = information_q[send_pair];

  always_comb begin
    if (send_stored) begin
      send_outcome   = outcome_q[send_pair];
      send_displaced = displaced_q[send_pair];
    end else begin
      send_outcome.result    = intake.result;
      send_outcome.state     = intake.state;
      send_outcome.sharers   = intake.sharers;
      send_outcome.corrected = intake.corrected || home_corrected_q[intake_pair];
      send_outcome.fatal     = intake.fatal || home_fatal_q[intake_pair];
      send_displaced.line    = intake.line;
      send_displaced.state   = intake.state;
      send_displaced.sharers = intake.sharers;
    end
  end

  always_comb begin
    next_flit = '0;
    next_flit[RSP_STOP_LSB +: STOP_BITS]               = send_information.stop;
    next_flit[RSP_TRANSACTION_LSB +: TRANSACTION_BITS] = send_information.transaction;
    next_flit[RSP_CORE_LSB +: CORE_BITS]               = send_information.core;
    next_flit[RSP_OPCODE_LSB +: 2]                     = send_information.opcode;
    if (send_back) begin
      next_flit[RSP_LINE_LSB +: LINE_BITS]      = send_displaced.line;
      next_flit[RSP_RESULT_LSB +: 3]            = RESULT_BACK_INVAL;
      next_flit[RSP_STATE_LSB +: 2]             = send_displaced.state;
      next_flit[RSP_SHARERS_LSB +: SHARER_BITS] = send_displaced.sharers;
    end else begin
      next_flit[RSP_LINE_LSB +: LINE_BITS]      = send_information.line;
      next_flit[RSP_RESULT_LSB +: 3]            = send_outcome.result;
      next_flit[RSP_STATE_LSB +: 2]             = send_outcome.state;
      next_flit[RSP_SHARERS_LSB +: SHARER_BITS] = send_outcome.sharers;
      next_flit[RSP_CORRECTED_BIT]              = send_outcome.corrected;
      next_flit[RSP_FATAL_BIT]                  = send_outcome.fatal;
    end
  end

  // Response register at the pins
  logic                     rsp_valid_q;
  logic [RSP_FLIT_BITS-1:0] rsp_flit_q;

  always_ff @(posedge clk) begin
    if (reset)
      rsp_valid_q <= 1'b0;
    else
      rsp_valid_q <= send;
  end

  always_ff @(posedge clk) begin
    if (send)
      rsp_flit_q <= next_flit;
  end

  assign rsp_valid = rsp_valid_q;
  assign rsp_flit  = rsp_flit_q;

  // Response credits
  always_ff @(posedge clk) begin
    if (reset) begin
      credit_in_q    <= 1'b0;
      credit_count_q <= ($clog2(RSP_CREDITS+1))'(RSP_CREDITS);
    end else begin
      credit_in_q    <= rsp_credit;
      credit_count_q <= credit_count_q - ($clog2(RSP_CREDITS+1))'(send) + ($clog2(RSP_CREDITS+1))'(credit_in_q);
    end
  end

  // ==========================================================================
  // Pair bookkeeping
  // ==========================================================================

  logic [RESPONSE_PAIRS-1:0] allocate;
  logic [RESPONSE_PAIRS-1:0] victim_set;
  logic [RESPONSE_PAIRS-1:0] victim_clear;
  logic [RESPONSE_PAIRS-1:0] corrected_set;
  logic [RESPONSE_PAIRS-1:0] fatal_set;
  logic [RESPONSE_PAIRS-1:0] response_store;
  logic [RESPONSE_PAIRS-1:0] back_store;
  logic [RESPONSE_PAIRS-1:0] response_sent;
  logic [RESPONSE_PAIRS-1:0] back_sent;
  logic [RESPONSE_PAIRS-1:0] busy_next;
  logic [RESPONSE_PAIRS-1:0] response_done_next;
  logic [RESPONSE_PAIRS-1:0] victim_out_next;
  logic [RESPONSE_PAIRS-1:0] back_ready_next;
  logic [RESPONSE_PAIRS-1:0] response_ready_next;

  always_comb begin
    for (int pair = 0; pair < RESPONSE_PAIRS; pair++) begin
      allocate[pair]       = lookup_valid && (next_pair_q == PAIR_BITS'(pair));
      victim_set[pair]     = 1'b0;
      victim_clear[pair]   = 1'b0;
      corrected_set[pair]  = 1'b0;
      fatal_set[pair]      = 1'b0;
      for (int slice = 0; slice < SLICES; slice++) begin
        if (home_events[slice].valid && (ticket_port(home_events[slice].ticket) == PORT_NUMBER)
            && (ticket_pair(home_events[slice].ticket) == PAIR_BITS'(pair))) begin
          victim_set[pair]    = home_events[slice].victim;
          corrected_set[pair] = home_events[slice].corrected;
          fatal_set[pair]     = home_events[slice].fatal;
        end
        if (insert_events[slice].valid && (ticket_port(insert_events[slice].ticket) == PORT_NUMBER)
            && (ticket_pair(insert_events[slice].ticket) == PAIR_BITS'(pair)))
          victim_clear[pair] = 1'b1;
      end
      if (intake.valid && intake_back && (intake_pair == PAIR_BITS'(pair)))
        victim_clear[pair] = 1'b1;
      response_store[pair] = store_intake && !intake_back && (intake_pair == PAIR_BITS'(pair));
      back_store[pair]     = store_intake && intake_back && (intake_pair == PAIR_BITS'(pair));
      response_sent[pair]  = send && !send_back && (send_pair == PAIR_BITS'(pair));
      back_sent[pair]      = send && send_back && (send_pair == PAIR_BITS'(pair));
    end
  end

  always_comb begin
    response_ready_next = (response_ready_q | response_store) & ~(response_sent & {RESPONSE_PAIRS{send_stored}});
    back_ready_next     = (back_ready_q | back_store) & ~(back_sent & {RESPONSE_PAIRS{send_stored}});
    response_done_next  = (response_done_q | response_sent) & ~allocate;
    victim_out_next     = (victim_out_q | victim_set) & ~victim_clear;
    // A pair is free once its response has left and no back-invalidation is
    // pending on its second place.
    busy_next = (busy_q | allocate)
              & ~(response_done_next & ~victim_out_next & ~back_ready_next & ~allocate);
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      busy_q           <= '0;
      response_ready_q <= '0;
      response_done_q  <= '0;
      victim_out_q     <= '0;
      back_ready_q     <= '0;
      home_corrected_q <= '0;
      home_fatal_q     <= '0;
    end else begin
      busy_q           <= busy_next;
      response_ready_q <= response_ready_next & ~allocate;
      response_done_q  <= response_done_next;
      victim_out_q     <= victim_out_next & ~allocate;
      back_ready_q     <= back_ready_next & ~allocate;
      home_corrected_q <= (home_corrected_q | corrected_set) & ~allocate;
      home_fatal_q     <= (home_fatal_q | fatal_set) & ~allocate;
    end
  end

  // First free pair for the next lookup
  always_ff @(posedge clk) begin
    next_pair_q <= '0;
    for (int pair = RESPONSE_PAIRS - 1; pair >= 0; pair--) begin
      if (!busy_next[pair])
        next_pair_q <= PAIR_BITS'(pair);
    end
  end

  always_ff @(posedge clk) begin
    back_busy <= victim_out_next | back_ready_next;
  end

  // Pair storage, clocked only when written
  for (genvar pair = 0; pair < RESPONSE_PAIRS; pair++) begin : g_pair
    logic information_clk;
    logic outcome_clk;
    logic displaced_clk;

    kdir_clock_gate u_gate_information (
      .clk         (clk),
      .enable      (allocate[pair]),
      .reset       (reset),
      .test_enable (test_enable),
      .gated_clk   (information_clk)
    );

    kdir_clock_gate u_gate_outcome (
      .clk         (clk),
      .enable      (response_store[pair]),
      .reset       (reset),
      .test_enable (test_enable),
      .gated_clk   (outcome_clk)
    );

    kdir_clock_gate u_gate_displaced (
      .clk         (clk),
      .enable      (back_store[pair]),
      .reset       (reset),
      .test_enable (test_enable),
      .gated_clk   (displaced_clk)
    );

    information_t information_entry_q;
    outcome_t     outcome_entry_q;
    displaced_t   displaced_entry_q;

    always_ff @(posedge information_clk) begin
      information_entry_q <= pin_information;
    end

    always_ff @(posedge outcome_clk) begin
      outcome_entry_q.result    <= intake.result;
      outcome_entry_q.state     <= intake.state;
      outcome_entry_q.sharers   <= intake.sharers;
      outcome_entry_q.corrected <= intake.corrected || home_corrected_q[pair];
      outcome_entry_q.fatal     <= intake.fatal || home_fatal_q[pair];
    end

    always_ff @(posedge displaced_clk) begin
      displaced_entry_q.line    <= intake.line;
      displaced_entry_q.state   <= intake.state;
      displaced_entry_q.sharers <= intake.sharers;
    end

    assign information_q[pair] = information_entry_q;
    assign outcome_q[pair]     = outcome_entry_q;
    assign displaced_q[pair]   = displaced_entry_q;
  end

  // ==========================================================================
  // Input queue
  // ==========================================================================

  arrival_t [PORT_QUEUE_DEPTH-1:0]      queue_q;
  logic     [PORT_QUEUE_DEPTH-1:0]      queue_valid_q;
  logic     [PORT_QUEUE_DEPTH-1:0]      queue_write;
  logic     [PORT_QUEUE_DEPTH-1:0]      queue_clear;
  logic     [PORT_QUEUE_DEPTH-1:0]      queue_eligible;
  logic     [$clog2(PORT_QUEUE_DEPTH)-1:0] write_index;
  logic     [$clog2(PORT_QUEUE_DEPTH)-1:0] written_index_q;
  logic                                 written_q;
  logic                                 admitted_q;
  logic     [$clog2(PORT_QUEUE_DEPTH)-1:0] offer_index_q;
  logic     [$clog2(PORT_QUEUE_DEPTH)-1:0] offer_index;
  logic                                 offer_found;
  logic                                 offer_valid_q;
  arrival_t                             offer_data_q;
  arrival_t                             offer_q;
  arrival_t                             pin_arrival;

  lookup_t pin_lookup;

  assign pin_lookup         = '{line: pin_line, opcode: pin_opcode, core: pin_core, ticket: pin_ticket, spill: pin_spill};
  assign pin_arrival.valid  = lookup_valid;
  assign pin_arrival.lookup = pin_lookup;
  assign pin_arrival.home   = pin_home;
  assign pin_arrival.order  = arrival_order;
  assign pin_arrival.held   = pin_held;

  // The order number is local; other units take it from their own copy
  assign arrival.valid  = lookup_valid;
  assign arrival.lookup = pin_lookup;
  assign arrival.home   = pin_home;
  assign arrival.order  = '0;
  assign arrival.held   = pin_held;

  // Every lookup is written; one admitted at once is cleared a cycle later
  always_comb begin
    write_index = '0;
    for (int entry = PORT_QUEUE_DEPTH - 1; entry >= 0; entry--) begin
      if (!queue_valid_q[entry])
        write_index = ($clog2(PORT_QUEUE_DEPTH))'(entry);
    end
  end

  always_comb begin
    for (int entry = 0; entry < PORT_QUEUE_DEPTH; entry++) begin
      queue_write[entry] = lookup_valid && (write_index == ($clog2(PORT_QUEUE_DEPTH))'(entry));
      queue_clear[entry] = (written_q && admitted_q && (written_index_q == ($clog2(PORT_QUEUE_DEPTH))'(entry)))
                        || (offer_q.valid && offer_accepted && (offer_index_q == ($clog2(PORT_QUEUE_DEPTH))'(entry)));
      queue_eligible[entry] = queue_valid_q[entry] && !queue_clear[entry]
                           && (queue_q[entry].order == serve_order[queue_q[entry].home]);
    end
  end

  always_comb begin
    offer_index = '0;
    offer_found = 1'b0;
    for (int entry = PORT_QUEUE_DEPTH - 1; entry >= 0; entry--) begin
      if (queue_eligible[entry]) begin
        offer_index = ($clog2(PORT_QUEUE_DEPTH))'(entry);
        offer_found = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      queue_valid_q <= '0;
      written_q     <= 1'b0;
      admitted_q    <= 1'b0;
      offer_valid_q <= 1'b0;
    end else begin
      queue_valid_q <= (queue_valid_q & ~queue_clear) | queue_write;
      written_q     <= lookup_valid;
      admitted_q    <= arrival_admitted;
      offer_valid_q <= offer_found;
    end
  end

  always_ff @(posedge clk) begin
    written_index_q <= write_index;
    offer_index_q   <= offer_index;
    offer_data_q    <= queue_q[offer_index];
  end

  always_comb begin
    offer_q       = offer_data_q;
    offer_q.valid = offer_valid_q;
  end

  assign offer = offer_q;

  for (genvar entry = 0; entry < PORT_QUEUE_DEPTH; entry++) begin : g_queue
    logic entry_clk;

    kdir_clock_gate u_gate (
      .clk         (clk),
      .enable      (queue_write[entry]),
      .reset       (reset),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    arrival_t entry_q;

    always_ff @(posedge entry_clk) begin
      entry_q <= pin_arrival;
    end

    assign queue_q[entry] = entry_q;
  end

  // ==========================================================================
  // Lookup credits
  // ==========================================================================

  // A credit is returned only while a free pair can back it, so a lookup
  // never waits for response places after it arrives.
  localparam int COUNT_BITS = $clog2(RESPONSE_PAIRS + 1);

  logic [COUNT_BITS-1:0] return_pending_q;
  logic [COUNT_BITS-1:0] credits_out_q;
  logic [COUNT_BITS-1:0] free_pairs;
  logic [COUNT_BITS-1:0] initial_q;
  logic                  credit_q;
  logic                  return_credit;
  logic [1:0]            admissions;

  always_comb begin
    free_pairs = '0;
    for (int pair = 0; pair < RESPONSE_PAIRS; pair++) begin
      free_pairs = free_pairs + COUNT_BITS'(!busy_q[pair]);
    end
  end

  assign admissions    = 2'(written_q && admitted_q) + 2'(offer_q.valid && offer_accepted);
  assign return_credit = ready && (return_pending_q != '0) && (free_pairs > credits_out_q);

  always_ff @(posedge clk) begin
    if (reset) begin
      return_pending_q <= COUNT_BITS'(REQ_CREDITS);
      credits_out_q    <= '0;
      initial_q        <= '0;
      credit_q         <= 1'b0;
    end else begin
      return_pending_q <= return_pending_q - COUNT_BITS'(return_credit) + COUNT_BITS'(admissions);
      credits_out_q    <= credits_out_q + COUNT_BITS'(return_credit) - COUNT_BITS'(lookup_valid);
      credit_q         <= return_credit;
      if (return_credit && (initial_q != COUNT_BITS'(REQ_CREDITS)))
        initial_q <= initial_q + 1'b1;
    end
  end

  assign req_credit       = credit_q;
  assign credits_returned = (initial_q == COUNT_BITS'(REQ_CREDITS));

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

  assert property (@(posedge clk) disable iff (reset || !reset_seen_q) !(lookup_valid) || (!busy_q[next_pair_q]));
  assert property (@(posedge clk) disable iff (reset || !reset_seen_q) !(lookup_valid) || (!queue_valid_q[write_index]));
  assert property (@(posedge clk) disable iff (reset || !reset_seen_q) credit_count_q <= ($clog2(RSP_CREDITS+1))'(RSP_CREDITS));
  assert property (@(posedge clk) disable iff (reset || !reset_seen_q) credits_out_q <= free_pairs);
  assert property (@(posedge clk) disable iff (reset || !reset_seen_q) !(intake.valid && !intake_back) || (busy_q[intake_pair] && !response_ready_q[intake_pair] && !response_done_q[intake_pair]));
  assert property (@(posedge clk) disable iff (reset || !reset_seen_q) !(intake.valid && intake_back) || (busy_q[intake_pair] && !back_ready_q[intake_pair]));
`endif

endmodule

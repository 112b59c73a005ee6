// ============================================================================
// kdir_port_places.sv
// Port response places, result intake and response sending
// ============================================================================

module kdir_port_places
  import kdir_pkg::*;
  import kdir_top_pkg::*;
#(
  parameter int PORT = 0
) (
  input  logic                                  clk,
  input  logic                                  reset,
  input  logic                                  test_enable,

  // Lookup at the pin register
  input  logic                                  allocate,
  input  logic [LINE_BITS-1:0]                  line,
  input  logic [STOP_BITS-1:0]                  stop,
  input  logic [TRANSACTION_BITS-1:0]           transaction,
  input  logic [CORE_BITS-1:0]                  core,
  input  logic [1:0]                            opcode,
  output logic [PAIR_BITS-1:0]                  next_pair,
  output logic [RESPONSE_PAIRS-1:0]             next_pair_onehot,
  output logic [RESPONSE_PAIRS-1:0]             busy,

  // Lookups held for the input queue
  output logic [RESPONSE_PAIRS-1:0][LINE_BITS-1:0] stored_lines,
  output logic [RESPONSE_PAIRS-1:0][1:0]           stored_opcodes,
  output logic [RESPONSE_PAIRS-1:0][CORE_BITS-1:0] stored_cores,

  // Results of this row's engines and the other strip's choice
  input  response_t [ROW_ENGINES-1:0]           candidates,
  output logic [ROW_ENGINES-1:0]                taken,
  input  logic [ROW_ENGINES-1:0]                taken_all,
  input  port_result_t                          far_result,
  input  logic                                  far_request,
  output logic                                  far_taken,
  input  home_event_t [SLICES-1:0]              home_events,
  input  home_event_t [SLICES-1:0]              insert_events,
  output logic [RESPONSE_PAIRS-1:0]             back_busy,

  // Response channel
  output logic                                  rsp_valid,
  output logic [RSP_FLIT_BITS-1:0]              rsp_flit,
  input  logic                                  rsp_credit
);

  localparam int PAIRS        = RESPONSE_PAIRS;
  localparam int USED_BITS    = RSP_OPCODE_LSB + 2;
  localparam int CREDIT_BITS  = $clog2(RSP_CREDITS + 1);
  localparam logic [1:0] PORT_NUMBER = 2'(PORT);

  function automatic logic [PAIRS-1:0] pair_of(input logic [TICKET_BITS-1:0] ticket);
    return PAIRS'(1) << ticket_pair(ticket);
  endfunction

  // Bits below the lowest set bit of a vector
  function automatic logic [PAIRS-1:0] below_first(input logic [PAIRS-1:0] value);
    logic [PAIRS-1:0] spread;
    spread = value;
    for (int step = 1; step < PAIRS; step = step * 2) begin
      spread = spread | (spread << step);
    end
    return ~spread;
  endfunction

  function automatic logic [PAIRS-1:0] first_of(input logic [PAIRS-1:0] value);
    logic [PAIRS-1:0] spread;
    spread = value;
    for (int step = 1; step < PAIRS; step = step * 2) begin
      spread = spread | (spread << step);
    end
    return value & ~(spread << 1);
  endfunction

  // ==========================================================================
  // Pair state
  // ==========================================================================

  logic [PAIRS-1:0] busy_q;
  logic [PAIRS-1:0] response_ready_q;
  logic [PAIRS-1:0] response_done_q;
  logic [PAIRS-1:0] victim_out_q;
  logic [PAIRS-1:0] back_ready_q;
  logic [PAIRS-1:0] home_corrected_q;
  logic [PAIRS-1:0] home_fatal_q;
  logic [PAIRS-1:0] next_pair_hot_q;
  logic [PAIR_BITS-1:0] next_pair_q;
  logic [PAIRS-1:0] allocate_pair;

  assign allocate_pair    = next_pair_hot_q & {PAIRS{allocate}};
  assign next_pair        = next_pair_q;
  assign next_pair_onehot = next_pair_hot_q;
  assign busy             = busy_q;

  // ==========================================================================
  // Intake of one result per cycle
  // ==========================================================================

  // This row's engines are chosen here, and the other row's in the other
  // strip, which sends one result with its pair. Both choices start from
  // registered requests, and this port registers its own copy of the other
  // strip's request. When both have one they take turns.
  port_result_t     near_result;
  port_result_t     intake;
  logic             near_request_next;
  logic             near_request_q;
  logic             far_request_q;
  logic             far_turn_q;
  logic             choose_far;
  logic             intake_valid;
  logic             intake_back;
  logic [PAIRS-1:0] intake_pair;

  logic [ROW_ENGINES-1:0] near_grant;

  kdir_result_select #(
    .PORT (PORT)
  ) u_near (
    .clk          (clk),
    .reset        (reset),
    .candidates   (candidates),
    .taken_all    (taken_all),
    .accept       (!choose_far),
    .grant        (near_grant),
    .request_next (near_request_next),
    .result       (near_result)
  );

  assign taken = near_grant & {ROW_ENGINES{!choose_far}};

  always_ff @(posedge clk) begin
    if (reset) begin
      near_request_q <= 1'b0;
      far_request_q  <= 1'b0;
      far_turn_q     <= 1'b0;
    end else begin
      near_request_q <= near_request_next;
      far_request_q  <= far_request;
      if (near_request_q && far_request_q)
        far_turn_q <= !choose_far;
    end
  end

  assign choose_far = far_request_q && (!near_request_q || far_turn_q);
  assign far_taken  = choose_far;

  assign intake       = choose_far ? far_result : near_result;
  assign intake_valid = intake.valid;
  assign intake_back  = intake.back;
  assign intake_pair  = PAIRS'(1) << intake.pair;

  // ==========================================================================
  // Home and insert events
  // ==========================================================================

  // A victim is reported before its lookup's response can be done, so the
  // free pairs of the next cycle do not depend on it. Insert results clear
  // a victim a cycle late, from a register.
  logic [PAIRS-1:0] victim_set;
  logic [PAIRS-1:0] corrected_set;
  logic [PAIRS-1:0] fatal_set;
  logic [PAIRS-1:0] insert_clear;
  logic [PAIRS-1:0] insert_clear_q;

  always_comb begin
    victim_set    = '0;
    corrected_set = '0;
    fatal_set     = '0;
    insert_clear  = '0;
    for (int slice = 0; slice < SLICES; slice++) begin
      logic [PAIRS-1:0] home_pair;
      logic [PAIRS-1:0] insert_pair;
      home_pair     = pair_of(home_events[slice].ticket)
                    & {PAIRS{home_events[slice].valid && (ticket_port(home_events[slice].ticket) == PORT_NUMBER)}};
      insert_pair   = pair_of(insert_events[slice].ticket)
                    & {PAIRS{insert_events[slice].valid && (ticket_port(insert_events[slice].ticket) == PORT_NUMBER)}};
      victim_set    = victim_set | (home_pair & {PAIRS{home_events[slice].victim}});
      corrected_set = corrected_set | (home_pair & {PAIRS{home_events[slice].corrected}});
      fatal_set     = fatal_set | (home_pair & {PAIRS{home_events[slice].fatal}});
      insert_clear  = insert_clear | insert_pair;
    end
  end

  // ==========================================================================
  // Sending
  // ==========================================================================

  // Stored flits go first, and a new result goes straight out when none waits
  logic [CREDIT_BITS-1:0] credit_count_q;
  logic                   credit_in_q;
  logic [2*PAIRS-1:0]     stored_requests;
  logic [2*PAIRS-1:0]     stored_grant;
  logic [PAIRS-1:0]       stored_response;
  logic [PAIRS-1:0]       stored_back;
  logic                   can_send;
  logic                   any_stored;
  logic                   send_stored;
  logic                   send_intake;
  logic                   send;
  logic                   store_intake;

  always_comb begin
    for (int pair = 0; pair < PAIRS; pair++) begin
      stored_requests[2*pair]   = response_ready_q[pair];
      stored_requests[2*pair+1] = back_ready_q[pair];
      stored_response[pair]     = stored_grant[2*pair];
      stored_back[pair]         = stored_grant[2*pair+1];
    end
  end

  kdir_port_arbiter #(
    .REQUESTERS (2*PAIRS)
  ) u_send_arbiter (
    .clk      (clk),
    .reset    (reset),
    .requests (stored_requests),
    .advance  (send_stored),
    .grant    (stored_grant)
  );

  assign can_send     = (credit_count_q != '0);
  assign any_stored   = (stored_requests != '0);
  assign send_stored  = can_send && any_stored;
  assign send_intake  = can_send && !any_stored && intake_valid;
  assign send         = send_stored || send_intake;
  assign store_intake = intake_valid && !send_intake;

  // Both counts are prepared, and the late send picks one
  logic [CREDIT_BITS-1:0] credit_kept;
  logic [CREDIT_BITS-1:0] credit_spent;

  assign credit_kept  = credit_count_q + CREDIT_BITS'(credit_in_q);
  assign credit_spent = credit_kept - 1'b1;

  always_ff @(posedge clk) begin
    if (reset) begin
      credit_in_q    <= 1'b0;
      credit_count_q <= CREDIT_BITS'(RSP_CREDITS);
    end else begin
      credit_in_q    <= rsp_credit;
      credit_count_q <= send ? credit_spent : credit_kept;
    end
  end

  // ==========================================================================
  // Pair bookkeeping
  // ==========================================================================

  logic [PAIRS-1:0] response_sent;
  logic [PAIRS-1:0] response_store;
  logic [PAIRS-1:0] back_store;
  logic [PAIRS-1:0] victim_clear;
  logic [PAIRS-1:0] response_ready_next;
  logic [PAIRS-1:0] back_ready_next;
  logic [PAIRS-1:0] response_done_next;
  logic [PAIRS-1:0] victim_out_next;
  logic [PAIRS-1:0] next_pair_hot;

  always_comb begin
    response_store = intake_pair & {PAIRS{store_intake && !intake_back}};
    back_store     = intake_pair & {PAIRS{store_intake && intake_back}};
    victim_clear   = insert_clear_q | (intake_pair & {PAIRS{intake_valid && intake_back}});
    if (send_stored)
      response_sent = stored_response;
    else
      response_sent = intake_pair & {PAIRS{send_intake && !intake_back}};
  end

  always_comb begin
    response_ready_next = (response_ready_q | response_store) & ~(stored_response & {PAIRS{send_stored}});
    back_ready_next     = (back_ready_q | back_store) & ~(stored_back & {PAIRS{send_stored}});
    response_done_next  = (response_done_q | response_sent) & ~allocate_pair;
    victim_out_next     = (victim_out_q | victim_set) & ~victim_clear;
  end

  // Free pairs for the next cycle. The intake pair arrives last, so every
  // pair is evaluated for no result, a response and a back-invalidation from
  // the intake, and the intake pair picks its case at the end. A pair is free
  // once its response has left and no back-invalidation is pending on it.
  logic [PAIRS-1:0] stored_response_sent;
  logic [PAIRS-1:0] stored_back_sent;
  logic [PAIRS-1:0] idle_pair;
  logic [PAIRS-1:0] done_alone;
  logic [PAIRS-1:0] done_with_response;
  logic [PAIRS-1:0] victim_alone;
  logic [PAIRS-1:0] back_alone;
  logic [PAIRS-1:0] back_with_back;
  logic [PAIRS-1:0] free_alone;
  logic [PAIRS-1:0] free_with_response;
  logic [PAIRS-1:0] free_with_back;
  logic [PAIRS-1:0] free_without_intake;
  logic [PAIRS-1:0] free_with_intake;
  logic [PAIRS-1:0] free_next;
  logic [PAIRS-1:0] busy_without_intake;
  logic [PAIRS-1:0] busy_with_intake;
  logic [PAIRS-1:0] back_busy_next;
  logic             direct_if_valid;

  assign stored_response_sent = stored_response & {PAIRS{send_stored}};
  assign stored_back_sent     = stored_back & {PAIRS{send_stored}};
  assign direct_if_valid      = can_send && !any_stored;

  always_comb begin
    idle_pair          = ~busy_q & ~allocate_pair;
    done_alone         = (response_done_q | stored_response_sent) & ~allocate_pair;
    done_with_response = done_alone | ({PAIRS{direct_if_valid}} & ~allocate_pair);
    victim_alone       = victim_out_q & ~insert_clear_q;
    back_alone         = back_ready_q & ~stored_back_sent;
    back_with_back     = (back_ready_q | {PAIRS{!direct_if_valid}}) & ~stored_back_sent;
    free_alone         = idle_pair | (done_alone & ~victim_alone & ~back_alone);
    free_with_response = idle_pair | (done_with_response & ~victim_alone & ~back_alone);
    free_with_back     = idle_pair | (done_alone & ~back_with_back);
  end

  always_comb begin
    free_without_intake = free_alone;
    free_with_intake    = (free_alone & ~intake_pair)
                        | (intake_pair & (intake_back ? free_with_back : free_with_response));
    busy_without_intake = victim_alone | back_alone;
    busy_with_intake    = ((victim_alone | back_alone) & ~intake_pair)
                        | (intake_pair & (intake_back ? back_with_back : (victim_alone | back_alone)));
    free_next           = intake_valid ? free_with_intake : free_without_intake;
    back_busy_next      = (intake_valid ? busy_with_intake : busy_without_intake) | victim_set;
  end

  // With every pair busy the next pair reads as 0, which no lookup can take.
  // A pair that takes a result is never free without it, so the intake can
  // only add its own pair, and it is the next pair when it lies below the
  // others.
  logic [PAIRS-1:0] hot_without_intake;
  logic [PAIRS-1:0] intake_freed;
  logic             intake_first;

  assign hot_without_intake = (free_without_intake == '0) ? PAIRS'(1) : first_of(free_without_intake);
  assign intake_freed       = free_with_intake & intake_pair;
  assign intake_first       = ((intake_freed & below_first(free_without_intake)) != '0);
  assign next_pair_hot      = (intake_valid && intake_first) ? intake_freed : hot_without_intake;

  always_ff @(posedge clk) begin
    if (reset) begin
      busy_q           <= '0;
      response_ready_q <= '0;
      response_done_q  <= '0;
      victim_out_q     <= '0;
      back_ready_q     <= '0;
      home_corrected_q <= '0;
      home_fatal_q     <= '0;
      insert_clear_q   <= '0;
    end else begin
      busy_q           <= ~free_next;
      response_ready_q <= response_ready_next & ~allocate_pair;
      response_done_q  <= response_done_next;
      victim_out_q     <= victim_out_next & ~allocate_pair;
      back_ready_q     <= back_ready_next & ~allocate_pair;
      home_corrected_q <= (home_corrected_q | corrected_set) & ~allocate_pair;
      home_fatal_q     <= (home_fatal_q | fatal_set) & ~allocate_pair;
      insert_clear_q   <= insert_clear;
    end
  end

  always_ff @(posedge clk) begin
    next_pair_hot_q <= next_pair_hot;
    back_busy       <= back_busy_next;
  end

  always_comb begin
    next_pair_q = '0;
    for (int pair = 0; pair < PAIRS; pair++) begin
      next_pair_q = next_pair_q | (PAIR_BITS'(pair) & {PAIR_BITS{next_pair_hot_q[pair]}});
    end
  end

  // ==========================================================================
  // Pair storage
  // ==========================================================================

  typedef struct packed {
    logic [STOP_BITS-1:0]        stop;
    logic [TRANSACTION_BITS-1:0] transaction;
    logic [CORE_BITS-1:0]        core;
    logic [1:0]                  opcode;
  } requester_t;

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

  requester_t [PAIRS-1:0]     requester_q;
  logic [PAIRS-1:0][LINE_BITS-1:0] line_q;
  outcome_t   [PAIRS-1:0]     outcome_q;
  displaced_t [PAIRS-1:0]     displaced_q;

  for (genvar pair = 0; pair < PAIRS; pair++) begin : g_pair
    logic       lookup_clk;
    logic       outcome_clk;
    logic       displaced_clk;
    requester_t requester_entry_q;
    logic [LINE_BITS-1:0] line_entry_q;
    outcome_t   outcome_entry_q;
    displaced_t displaced_entry_q;

    kdir_clock_gate u_gate_lookup (
      .clk         (clk),
      .enable      (allocate_pair[pair]),
      .reset       (reset),
      .test_enable (test_enable),
      .gated_clk   (lookup_clk)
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

    always_ff @(posedge lookup_clk) begin
      requester_entry_q <= {stop, transaction, core, opcode};
      line_entry_q      <= line;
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

    assign requester_q[pair] = requester_entry_q;
    assign line_q[pair]      = line_entry_q;
    assign outcome_q[pair]   = outcome_entry_q;
    assign displaced_q[pair] = displaced_entry_q;

    // The input queue reads its lookups here
    assign stored_lines[pair]   = line_entry_q;
    assign stored_opcodes[pair] = requester_entry_q.opcode;
    assign stored_cores[pair]   = requester_entry_q.core;
  end

  // ==========================================================================
  // Flit assembly
  // ==========================================================================

  // Storage reads by one-hot pair
  logic [PAIRS-1:0]     requester_read;
  logic [PAIRS-1:0]     line_read;
  requester_t           send_requester;
  logic [LINE_BITS-1:0] send_line;
  outcome_t             stored_outcome;
  displaced_t           stored_displaced;
  logic                 intake_corrected;
  logic                 intake_fatal;

  assign requester_read = send_stored ? (stored_response | stored_back) : intake_pair;
  assign line_read      = send_stored ? stored_response : (intake_pair & {PAIRS{!intake_back}});

  always_comb begin
    send_requester   = '0;
    send_line        = '0;
    stored_outcome   = '0;
    stored_displaced = '0;
    for (int pair = 0; pair < PAIRS; pair++) begin
      send_requester   = send_requester | (requester_q[pair] & {$bits(requester_t){requester_read[pair]}});
      send_line        = send_line | (line_q[pair] & {LINE_BITS{line_read[pair]}});
      stored_outcome   = stored_outcome | (outcome_q[pair] & {$bits(outcome_t){stored_response[pair]}});
      stored_displaced = stored_displaced | (displaced_q[pair] & {$bits(displaced_t){stored_back[pair]}});
    end
  end

  assign intake_corrected = intake.corrected || ((intake_pair & home_corrected_q) != '0);
  assign intake_fatal     = intake.fatal || ((intake_pair & home_fatal_q) != '0);

  logic send_back;
  logic [USED_BITS-1:0]     next_flit;

  assign send_back = send_stored ? (stored_back != '0) : intake_back;

  always_comb begin
    next_flit = '0;
    next_flit[RSP_STOP_LSB +: STOP_BITS]               = send_requester.stop;
    next_flit[RSP_TRANSACTION_LSB +: TRANSACTION_BITS] = send_requester.transaction;
    next_flit[RSP_CORE_LSB +: CORE_BITS]               = send_requester.core;
    next_flit[RSP_OPCODE_LSB +: 2]                     = send_requester.opcode;
    if (send_stored) begin
      next_flit[RSP_LINE_LSB +: LINE_BITS]      = send_line | stored_displaced.line;
      next_flit[RSP_RESULT_LSB +: 3]            = send_back ? RESULT_BACK_INVAL : stored_outcome.result;
      next_flit[RSP_STATE_LSB +: 2]             = stored_outcome.state | stored_displaced.state;
      next_flit[RSP_SHARERS_LSB +: SHARER_BITS] = stored_outcome.sharers | stored_displaced.sharers;
      next_flit[RSP_CORRECTED_BIT]              = stored_outcome.corrected;
      next_flit[RSP_FATAL_BIT]                  = stored_outcome.fatal;
    end else begin
      next_flit[RSP_LINE_LSB +: LINE_BITS]      = intake_back ? intake.line : send_line;
      next_flit[RSP_RESULT_LSB +: 3]            = intake_back ? RESULT_BACK_INVAL : intake.result;
      next_flit[RSP_STATE_LSB +: 2]             = intake.state;
      next_flit[RSP_SHARERS_LSB +: SHARER_BITS] = intake.sharers;
      next_flit[RSP_CORRECTED_BIT]              = intake_corrected && !intake_back;
      next_flit[RSP_FATAL_BIT]                  = intake_fatal && !intake_back;
    end
  end

  // ==========================================================================
  // Response register at the pins
  // ==========================================================================

  logic                     rsp_valid_q;
  logic                     flit_clk;
  logic [USED_BITS-1:0]     rsp_flit_q;

  always_ff @(posedge clk) begin
    if (reset)
      rsp_valid_q <= 1'b0;
    else
      rsp_valid_q <= send;
  end

  kdir_clock_gate u_gate_flit (
    .clk         (clk),
    .enable      (send),
    .reset       (reset),
    .test_enable (test_enable),
    .gated_clk   (flit_clk)
  );

  // Bits above the opcode are zero in every flit, so they are not stored
  always_ff @(posedge flit_clk) begin
    rsp_flit_q <= next_flit;
  end

  assign rsp_valid = rsp_valid_q;
  assign rsp_flit  = {(RSP_FLIT_BITS-USED_BITS)'(0), rsp_flit_q};

  // ==========================================================================
  // Assertions
  // ==========================================================================

`ifndef SYNTHESIS
  // verilator lint_off PROCASSINIT
  logic reset_seen_q = 1'b0;
  // verilator lint_on PROCASSINIT

  always_ff @(posedge clk) begin
    if (reset)
      reset_seen_q <= 1'b1;
  end

  assert property (@(posedge clk) disable iff (reset || !reset_seen_q) !allocate || ((next_pair_hot_q & busy_q) == '0));
  assert property (@(posedge clk) disable iff (reset || !reset_seen_q) credit_count_q <= CREDIT_BITS'(RSP_CREDITS));
  assert property (@(posedge clk) disable iff (reset || !reset_seen_q) !(intake_valid && !intake_back) || ((intake_pair & busy_q & ~response_ready_q & ~response_done_q) != '0));
  assert property (@(posedge clk) disable iff (reset || !reset_seen_q) !(intake_valid && intake_back) || ((intake_pair & busy_q & ~back_ready_q) != '0));
  assert property (@(posedge clk) disable iff (reset || !reset_seen_q) (victim_set & (response_ready_q | response_done_q)) == '0);
  assert property (@(posedge clk) disable iff (reset || !reset_seen_q) !intake_valid || ((free_alone & intake_pair) == '0));
`endif

endmodule

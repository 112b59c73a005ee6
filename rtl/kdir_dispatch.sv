// ============================================================================
// kdir_dispatch.sv
// Dispatcher and crossbar input of one home slice
// ============================================================================

module kdir_dispatch
  import kdir_pkg::*;
  import kdir_top_pkg::*;
#(
  parameter int SLICE = 0
) (
  input  logic                                      clk,
  input  logic                                      reset,
  input  logic                                      test_enable,

  // Admission
  input  arrival_t [PORTS-1:0]                      arrivals,
  input  logic [PORTS-1:0]                          arrival_first,
  input  arrival_t [PORTS-1:0]                      offers,
  input  logic [ORDER_BITS-1:0]                     serve_order,
  output logic [PORTS-1:0]                          arrival_admitted,
  output logic [PORTS-1:0]                          offer_accepted,
  output logic                                      admitted,

  // Home engine
  output logic                                      home_valid,
  output logic [1:0]                                home_command,
  output logic [LINE_BITS-1:0]                      home_line,
  output logic [1:0]                                home_opcode,
  output logic [CORE_BITS-1:0]                      home_core,
  output logic [TICKET_BITS-1:0]                    home_ticket,
  output logic [WAY_BITS-1:0]                       home_way,
  output logic [1:0]                                home_fill_state,
  output logic [SHARER_BITS-1:0]                    home_fill_sharers,
  input  logic                                      home_result_valid,
  input  logic [2:0]                                home_result_kind,
  input  logic [TICKET_BITS-1:0]                    home_result_ticket,
  input  logic                                      home_result_allocated,
  input  logic [WAY_BITS-1:0]                       home_result_way,
  input  logic [1:0]                                home_result_state,
  input  logic [SHARER_BITS-1:0]                    home_result_sharers,
  input  logic                                      home_result_corrected,
  input  logic                                      home_result_fatal,
  input  logic                                      victim_valid,
  input  logic [LINE_BITS-1:0]                      victim_line,
  input  logic [1:0]                                victim_state,
  input  logic [SHARER_BITS-1:0]                    victim_sharers,
  input  logic [2:0][LINE_BITS-1:0]                 spill_masks,

  // Probe-ordering table bank
  input  logic                                      fill_valid,
  input  logic                                      fill_release,
  input  logic [1:0]                                fill_place,
  input  logic [1:0]                                fill_state,
  input  logic [SHARER_BITS-1:0]                    fill_sharers,
  output logic                                      fill_taken,
  output logic                                      table_request,
  output logic [1:0]                                table_request_place,
  output logic [TICKET_BITS-1:0]                    table_request_ticket,
  output logic                                      table_request_fills,
  input  logic                                      table_grant,
  input  logic [LOOKUP_PLACES-1:0]                  place_done,
  input  logic [LOOKUP_PLACES-1:0]                  place_returned,

  // Hold checks
  output hold_entry_t [LOOKUP_PLACES:0]             held_lines,
  input  logic [LOOKUP_PLACES:0]                    held_clear,
  input  logic [PORTS-1:0][RESPONSE_PAIRS-1:0]      back_busy,

  // Crossbar input
  output forward_t                                  forward,
  input  logic                                      forward_taken,

  // Results for the mesh ports
  output response_t                                 candidate,
  input  logic                                      candidate_taken,
  output home_event_t                               home_event
);

  localparam logic [SLICE_BITS-1:0] SLICE_NUMBER = SLICE_BITS'(SLICE);
  localparam int PLACE_BITS = 2;
  localparam int VICTIM_BITS = $clog2(VICTIM_PLACES);
  localparam int QUEUE_BITS = $clog2(SLICE_QUEUE_DEPTH);
  localparam int ORDER_DEPTH = 8;

  typedef enum logic [1:0] {
    PLACE_FREE    = 2'd0,
    PLACE_ENGINE  = 2'd1,
    PLACE_FORWARD = 2'd2,
    PLACE_RETRY   = 2'd3
  } place_state_t;

  typedef enum logic [1:0] {
    VICTIM_FREE     = 2'd0,
    VICTIM_RESERVED = 2'd1,
    VICTIM_FULL     = 2'd2
  } victim_state_t;

  // ==========================================================================
  // Lookup places
  // ==========================================================================

  // A dispatched lookup keeps its place until its last result, so the place
  // also serves as its retry place and as the ordering record of its line.
  place_state_t [LOOKUP_PLACES-1:0]                   place_state_q;
  lookup_t      [LOOKUP_PLACES-1:0]                   place_lookup_q;
  logic         [LOOKUP_PLACES-1:0][WAY_BITS-1:0]     place_way_q;
  logic         [LOOKUP_PLACES-1:0]                   place_allocated_q;
  logic         [LOOKUP_PLACES-1:0]                   place_held_q;
  logic         [LOOKUP_PLACES-1:0]                   place_table_q;
  logic         [LOOKUP_PLACES-1:0]                   place_victim_q;
  logic         [LOOKUP_PLACES-1:0][VICTIM_BITS-1:0]  place_victim_index_q;

  logic [LOOKUP_PLACES-1:0] place_busy;
  logic [LOOKUP_PLACES-1:0] place_leaving;
  logic [PLACE_BITS-1:0]    free_place;
  logic                     place_available;

  always_comb begin
    free_place      = '0;
    place_available = 1'b0;
    for (int place = LOOKUP_PLACES - 1; place >= 0; place--) begin
      place_busy[place] = (place_state_q[place] != PLACE_FREE);
      if (place_state_q[place] == PLACE_FREE) begin
        free_place      = PLACE_BITS'(place);
        place_available = 1'b1;
      end
    end
  end

  // ==========================================================================
  // Victim places
  // ==========================================================================

  victim_state_t [VICTIM_PLACES-1:0]                  victim_state_q;
  forward_t      [VICTIM_PLACES-1:0]                  victim_q;
  logic          [VICTIM_BITS-1:0]                    free_victim;
  logic                                               victim_available;

  always_comb begin
    free_victim      = '0;
    victim_available = 1'b0;
    for (int place = VICTIM_PLACES - 1; place >= 0; place--) begin
      if (victim_state_q[place] == VICTIM_FREE) begin
        free_victim      = VICTIM_BITS'(place);
        victim_available = 1'b1;
      end
    end
  end

  // ==========================================================================
  // Slice queue
  // ==========================================================================

  typedef struct packed {
    lookup_t lookup;
    logic    held;
  } queued_t;

  queued_t [SLICE_QUEUE_DEPTH-1:0] queue_q;
  logic    [QUEUE_BITS-1:0]        queue_head_q;
  logic    [QUEUE_BITS-1:0]        queue_tail_q;
  logic    [QUEUE_BITS:0]          queue_count_q;
  logic                            head_held_q;
  queued_t                         head;
  logic                            queue_empty;

  assign head        = queue_q[queue_head_q];
  assign queue_empty = (queue_count_q == '0);

  // ==========================================================================
  // Slot mirror of the home engine
  // ==========================================================================

  // Shadow of presented lookups; stage 3 lines up with the home result
  logic [3:0]                  shadow_valid_q;
  logic [3:0][PLACE_BITS-1:0]  shadow_place_q;

  logic                        dispatch_valid_q;
  logic                        dispatch_lookup_q;
  logic [PLACE_BITS-1:0]       dispatch_place_q;
  logic [1:0]                  buffer_count;
  logic                        slot_lookup;
  logic                        slot_fill;
  logic                        throttle;

  // Reads two cycles apart, never in a write-back cycle; a fill writes alone
  assign slot_lookup = !(dispatch_valid_q && dispatch_lookup_q) && !shadow_valid_q[1];
  assign slot_fill   = !shadow_valid_q[1];

  // Every earlier result may still need a buffer place when this one lands
  assign throttle = (3'(buffer_count) + 3'(dispatch_valid_q && dispatch_lookup_q) + 3'(shadow_valid_q[0])
                   + 3'(shadow_valid_q[1]) + 3'(shadow_valid_q[2]) + 3'(shadow_valid_q[3])) < 3'(RESULT_BUFFER_DEPTH);

  // ==========================================================================
  // Candidates
  // ==========================================================================

  // Retry
  logic [LOOKUP_PLACES-1:0] retry_ready;
  logic [PLACE_BITS-1:0]    retry_place;
  logic                     retry_found;

  always_comb begin
    retry_place = '0;
    retry_found = 1'b0;
    for (int place = LOOKUP_PLACES - 1; place >= 0; place--) begin
      retry_ready[place] = (place_state_q[place] == PLACE_RETRY) && !place_held_q[place]
                        && (!is_read(place_lookup_q[place].opcode)
                            || (victim_available
                                && !back_busy[ticket_port(place_lookup_q[place].ticket)][ticket_pair(place_lookup_q[place].ticket)]));
      if (retry_ready[place]) begin
        retry_place = PLACE_BITS'(place);
        retry_found = 1'b1;
      end
    end
  end

  // Queue head: waits while an older lookup of its line holds a place
  logic head_conflict;
  logic head_ready;

  always_comb begin
    head_conflict = 1'b0;
    for (int place = 0; place < LOOKUP_PLACES; place++) begin
      if (place_busy[place] && (place_lookup_q[place].line == head.lookup.line))
        head_conflict = 1'b1;
    end
  end

  assign head_ready = !queue_empty && !head_held_q && !head_conflict && place_available
                   && (!is_read(head.lookup.opcode) || victim_available);

  // Bypass from a pin register into an idle slice
  logic [PORTS-1:0] arrival_mine;
  logic [PORTS-1:0] bypass_ready;
  logic             bypass_found;
  arrival_t         bypass_arrival;

  always_comb begin
    bypass_found   = 1'b0;
    bypass_arrival = '0;
    for (int port = 0; port < PORTS; port++) begin
      arrival_mine[port] = arrivals[port].valid && arrival_first[port] && (arrivals[port].home == SLICE_NUMBER);
      bypass_ready[port] = arrival_mine[port] && queue_empty && ((place_busy & ~place_leaving) == '0) && place_available
                        && !arrivals[port].held
                        && (!is_read(arrivals[port].lookup.opcode) || victim_available);
      if (bypass_ready[port]) begin
        bypass_found   = 1'b1;
        bypass_arrival = arrivals[port];
      end
    end
  end

  // Fills and returned lookups go before new lookups
  logic dispatch_fill;
  logic dispatch_retry;
  logic dispatch_head;
  logic dispatch_bypass;
  logic dispatch_lookup;
  lookup_t dispatch_lookup_data;
  logic [PLACE_BITS-1:0] dispatch_place;

  assign dispatch_fill   = fill_valid && slot_fill;
  assign dispatch_retry  = !dispatch_fill && retry_found && slot_lookup && throttle;
  assign dispatch_head   = !dispatch_fill && !retry_found && head_ready && slot_lookup && throttle;
  assign dispatch_bypass = !dispatch_fill && !retry_found && queue_empty && bypass_found && slot_lookup && throttle;
  assign dispatch_lookup = dispatch_retry || dispatch_head || dispatch_bypass;
  assign fill_taken      = dispatch_fill;

  always_comb begin
    if (dispatch_retry) begin
      dispatch_lookup_data = place_lookup_q[retry_place];
      dispatch_place       = retry_place;
    end else if (dispatch_head) begin
      dispatch_lookup_data = head.lookup;
      dispatch_place       = free_place;
    end else begin
      dispatch_lookup_data = bypass_arrival.lookup;
      dispatch_place       = free_place;
    end
  end

  // ==========================================================================
  // Admission
  // ==========================================================================

  logic [PORTS-1:0] offer_mine;
  logic             queue_room;
  logic             queue_push;
  queued_t          queue_entry;

  assign queue_room = (queue_count_q < (QUEUE_BITS+1)'(SLICE_QUEUE_DEPTH)) || dispatch_head;

  always_comb begin
    queue_push       = 1'b0;
    queue_entry      = '0;
    arrival_admitted = '0;
    offer_accepted   = '0;
    for (int port = 0; port < PORTS; port++) begin
      offer_mine[port] = offers[port].valid && (offers[port].home == SLICE_NUMBER) && (offers[port].order == serve_order);
      if (arrival_mine[port] && (dispatch_bypass || queue_room)) begin
        arrival_admitted[port] = 1'b1;
        queue_push             = !dispatch_bypass;
        queue_entry.lookup     = arrivals[port].lookup;
        queue_entry.held       = arrivals[port].held;
      end
      if (offer_mine[port] && queue_room) begin
        offer_accepted[port] = 1'b1;
        queue_push           = 1'b1;
        queue_entry.lookup   = offers[port].lookup;
        queue_entry.held     = offers[port].held;
      end
    end
  end

  assign admitted = (arrival_admitted != '0) || (offer_accepted != '0);

  always_ff @(posedge clk) begin
    if (reset) begin
      queue_head_q  <= '0;
      queue_tail_q  <= '0;
      queue_count_q <= '0;
      head_held_q   <= 1'b0;
    end else begin
      if (queue_push)
        queue_tail_q <= queue_tail_q + 1'b1;
      if (dispatch_head)
        queue_head_q <= queue_head_q + 1'b1;
      queue_count_q <= queue_count_q + (QUEUE_BITS+1)'(queue_push) - (QUEUE_BITS+1)'(dispatch_head);

      // Held flag of the next head, cleared by the exact hold check
      if (dispatch_head)
        head_held_q <= (queue_count_q == (QUEUE_BITS+1)'(1)) ? queue_entry.held : queue_q[queue_head_q + 1'b1].held;
      else if (queue_empty && queue_push)
        head_held_q <= queue_entry.held;
      else if (held_clear[LOOKUP_PLACES])
        head_held_q <= 1'b0;
    end
  end

  for (genvar entry = 0; entry < SLICE_QUEUE_DEPTH; entry++) begin : g_queue
    logic entry_clk;
    logic entry_write;

    assign entry_write = queue_push && (queue_tail_q == QUEUE_BITS'(entry));

    kdir_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_write),
      .reset       (reset),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    queued_t entry_q;

    always_ff @(posedge entry_clk) begin
      entry_q <= queue_entry;
    end

    assign queue_q[entry] = entry_q;
  end

  // ==========================================================================
  // Dispatch register
  // ==========================================================================

  logic [1:0]             dispatch_command_q;
  logic [LINE_BITS-1:0]   dispatch_line_q;
  logic [1:0]             dispatch_opcode_q;
  logic [CORE_BITS-1:0]   dispatch_core_q;
  logic [TICKET_BITS-1:0] dispatch_ticket_q;
  logic [WAY_BITS-1:0]    dispatch_way_q;
  logic [1:0]             dispatch_state_q;
  logic [SHARER_BITS-1:0] dispatch_sharers_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      dispatch_valid_q  <= 1'b0;
      dispatch_lookup_q <= 1'b0;
    end else begin
      dispatch_valid_q  <= dispatch_fill || dispatch_lookup;
      dispatch_lookup_q <= dispatch_lookup;
    end
  end

  always_ff @(posedge clk) begin
    if (dispatch_fill) begin
      dispatch_command_q <= fill_release ? HOME_RELEASE : HOME_FILL;
      dispatch_line_q    <= place_lookup_q[fill_place].line;
      dispatch_opcode_q  <= place_lookup_q[fill_place].opcode;
      dispatch_core_q    <= place_lookup_q[fill_place].core;
      dispatch_ticket_q  <= place_lookup_q[fill_place].ticket;
      dispatch_way_q     <= place_way_q[fill_place];
      dispatch_state_q   <= fill_release ? STATE_INVALID : fill_state;
      dispatch_sharers_q <= fill_release ? '0 : fill_sharers;
    end else if (dispatch_lookup) begin
      dispatch_command_q <= HOME_LOOKUP;
      dispatch_line_q    <= dispatch_lookup_data.line;
      dispatch_opcode_q  <= dispatch_lookup_data.opcode;
      dispatch_core_q    <= dispatch_lookup_data.core;
      dispatch_ticket_q  <= dispatch_lookup_data.ticket;
      dispatch_way_q     <= '0;
      dispatch_state_q   <= '0;
      dispatch_sharers_q <= '0;
    end
  end

  always_ff @(posedge clk) begin
    dispatch_place_q <= dispatch_place;
  end

  assign home_valid        = dispatch_valid_q;
  assign home_command      = dispatch_command_q;
  assign home_line         = dispatch_line_q;
  assign home_opcode       = dispatch_opcode_q;
  assign home_core         = dispatch_core_q;
  assign home_ticket       = dispatch_ticket_q;
  assign home_way          = dispatch_way_q;
  assign home_fill_state   = dispatch_state_q;
  assign home_fill_sharers = dispatch_sharers_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      shadow_valid_q <= '0;
    end else begin
      shadow_valid_q <= {shadow_valid_q[2:0], dispatch_valid_q && dispatch_lookup_q};
    end
  end

  always_ff @(posedge clk) begin
    shadow_place_q <= {shadow_place_q[2:0], dispatch_place_q};
  end

  // ==========================================================================
  // Home results
  // ==========================================================================

  logic                  result_valid;
  logic [PLACE_BITS-1:0] result_place;
  logic                  result_hit;
  logic                  result_retry;
  logic                  result_probe;
  logic                  result_victim;
  logic [2:0]            victim_offset;
  response_t             direct;

  assign result_valid  = home_result_valid;
  assign result_place  = shadow_place_q[3];
  assign result_hit    = result_valid && ((home_result_kind == HOME_RESULT_HIT) || (home_result_kind == HOME_RESULT_REFUSED));
  assign result_retry  = result_valid && (home_result_kind == HOME_RESULT_RETRY);
  assign result_probe  = result_valid && (home_result_kind == HOME_RESULT_PROBE);
  assign result_victim = result_probe && victim_valid;

  // A place whose home hit arrives now no longer orders a new lookup, because
  // its write-back has landed before the new lookup can read
  always_comb begin
    for (int place = 0; place < LOOKUP_PLACES; place++) begin
      place_leaving[place] = result_hit && (result_place == PLACE_BITS'(place));
    end
  end

  always_comb begin
    for (int bit_index = 0; bit_index < 3; bit_index++) begin
      victim_offset[bit_index] = ^(victim_line & spill_masks[bit_index]);
    end
  end

  always_comb begin
    direct           = '0;
    direct.valid     = result_hit;
    direct.result    = (home_result_kind == HOME_RESULT_REFUSED) ? RESULT_REFUSED : RESULT_HIT_HOME;
    direct.ticket    = home_result_ticket;
    direct.state     = home_result_state;
    direct.sharers   = home_result_sharers;
    direct.corrected = home_result_corrected;
    direct.fatal     = home_result_fatal;
  end

  kdir_result_buffer u_buffer (
    .clk         (clk),
    .reset       (reset),
    .test_enable (test_enable),
    .direct    (direct),
    .taken     (candidate_taken),
    .candidate (candidate),
    .count     (buffer_count)
  );

  assign home_event.valid     = result_retry || result_probe;
  assign home_event.ticket    = home_result_ticket;
  assign home_event.victim    = result_victim;
  assign home_event.corrected = home_result_corrected;
  assign home_event.fatal     = home_result_fatal;

  // ==========================================================================
  // Forward order
  // ==========================================================================

  // Entries name a lookup place (probe) or a victim place, in the order the
  // home engine produced them, so each read's probe leaves ahead of its victim.
  typedef struct packed {
    logic                  victim;
    logic [PLACE_BITS-1:0] index;
  } order_t;

  order_t [ORDER_DEPTH-1:0]   order_q;
  logic   [2:0]               order_head_q;
  logic   [2:0]               order_tail_q;
  logic   [3:0]               order_count_q;
  order_t                     order_head;
  logic                       order_push_probe;
  logic                       order_push_victim;
  logic                       order_pop;
  logic                       forward_free;
  logic                       forward_valid_q;
  forward_t                   forward_q;
  forward_t                   forward_next;

  logic head_request;
  logic head_grant;
  logic direct_request;
  logic direct_forward;

  // A probe takes its table entry as it enters the crossbar register. With
  // nothing waiting it goes there straight from the home result.
  assign direct_request = result_probe && (order_count_q == '0) && !forward_valid_q;
  assign direct_forward = direct_request && table_grant;
  assign head_request   = (order_count_q != '0) && !order_head.victim && !place_table_q[order_head.index];
  assign head_grant     = head_request && table_grant;

  assign order_head        = order_q[order_head_q];
  assign order_push_probe  = result_probe && !direct_forward;
  assign order_push_victim = result_victim;
  assign forward_free      = !forward_valid_q || forward_taken;

  assign order_pop = forward_free && (order_count_q != '0)
                  && (order_head.victim || place_table_q[order_head.index] || head_grant);

  always_comb begin
    table_request        = direct_request || head_request;
    table_request_place  = direct_request ? result_place : order_head.index;
    table_request_ticket = place_lookup_q[table_request_place].ticket;
    table_request_fills  = direct_request ? (is_read(place_lookup_q[result_place].opcode) && home_result_allocated)
                                          : (is_read(place_lookup_q[order_head.index].opcode) && place_allocated_q[order_head.index]);
  end

  logic [PLACE_BITS-1:0] probe_place;

  assign probe_place = direct_forward ? result_place : order_head.index;

  always_comb begin
    forward_next = '0;
    if (order_head.victim && !direct_forward) begin
      forward_next       = victim_q[order_head.index[VICTIM_BITS-1:0]];
      forward_next.valid = 1'b1;
    end else begin
      forward_next.valid       = 1'b1;
      forward_next.insert      = SPILL_PROBE;
      forward_next.destination = place_lookup_q[probe_place].spill;
      forward_next.home        = SLICE_NUMBER;
      forward_next.line        = place_lookup_q[probe_place].line;
      forward_next.opcode      = place_lookup_q[probe_place].opcode;
      forward_next.core        = place_lookup_q[probe_place].core;
      forward_next.ticket      = place_lookup_q[probe_place].ticket;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      order_head_q  <= '0;
      order_tail_q  <= '0;
      order_count_q <= '0;
    end else begin
      order_head_q  <= order_head_q + 3'(order_pop);
      order_tail_q  <= order_tail_q + 3'(order_push_probe) + 3'(order_push_victim);
      order_count_q <= order_count_q + 4'(order_push_probe) + 4'(order_push_victim) - 4'(order_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (order_push_probe) begin
      order_q[order_tail_q].victim <= 1'b0;
      order_q[order_tail_q].index  <= result_place;
    end
    if (order_push_victim) begin
      order_q[order_tail_q + 3'(order_push_probe)].victim <= 1'b1;
      order_q[order_tail_q + 3'(order_push_probe)].index  <= PLACE_BITS'(place_victim_index_q[result_place]);
    end
  end

  // Crossbar register
  always_ff @(posedge clk) begin
    if (reset)
      forward_valid_q <= 1'b0;
    else if (forward_free)
      forward_valid_q <= order_pop || direct_forward;
  end

  always_ff @(posedge clk) begin
    if (order_pop || direct_forward)
      forward_q <= forward_next;
  end

  always_comb begin
    forward       = forward_q;
    forward.valid = forward_valid_q;
  end

  // ==========================================================================
  // Victim place updates
  // ==========================================================================

  logic reserve_victim;

  assign reserve_victim = dispatch_lookup && is_read(dispatch_lookup_data.opcode);

  always_ff @(posedge clk) begin
    if (reset) begin
      victim_state_q <= '{default: VICTIM_FREE};
    end else begin
      for (int place = 0; place < VICTIM_PLACES; place++) begin
        if (result_valid && place_victim_q[result_place] && (place_victim_index_q[result_place] == VICTIM_BITS'(place)))
          victim_state_q[place] <= result_victim ? VICTIM_FULL : VICTIM_FREE;
        if (order_pop && order_head.victim && (order_head.index[VICTIM_BITS-1:0] == VICTIM_BITS'(place)))
          victim_state_q[place] <= VICTIM_FREE;
        if (reserve_victim && (free_victim == VICTIM_BITS'(place)))
          victim_state_q[place] <= VICTIM_RESERVED;
      end
    end
  end

  for (genvar place = 0; place < VICTIM_PLACES; place++) begin : g_victim
    logic victim_clk;
    logic victim_write;

    assign victim_write = result_victim && (place_victim_index_q[result_place] == VICTIM_BITS'(place));

    kdir_clock_gate u_gate (
      .clk         (clk),
      .enable      (victim_write),
      .reset       (reset),
      .test_enable (test_enable),
      .gated_clk   (victim_clk)
    );

    forward_t entry_q;

    always_ff @(posedge victim_clk) begin
      entry_q.valid       <= 1'b1;
      entry_q.insert      <= SPILL_INSERT;
      entry_q.destination <= SLICE_NUMBER ^ ((victim_offset == 3'd0) ? 3'd1 : victim_offset);
      entry_q.home        <= SLICE_NUMBER;
      entry_q.line        <= victim_line;
      entry_q.opcode      <= '0;
      entry_q.core        <= '0;
      entry_q.ticket      <= home_result_ticket | TICKET_BITS'(1 << TICKET_PLACE_BIT);
      entry_q.state       <= victim_state;
      entry_q.sharers     <= victim_sharers;
    end

    assign victim_q[place] = entry_q;
  end

  // ==========================================================================
  // Lookup place updates
  // ==========================================================================

  logic [LOOKUP_PLACES-1:0] place_fill_done;
  logic [LOOKUP_PLACES-1:0] place_fill_release;

  always_comb begin
    for (int place = 0; place < LOOKUP_PLACES; place++) begin
      place_fill_done[place]    = dispatch_fill && !fill_release && (fill_place == PLACE_BITS'(place));
      place_fill_release[place] = dispatch_fill && fill_release && (fill_place == PLACE_BITS'(place));
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      place_state_q     <= '{default: PLACE_FREE};
      place_held_q      <= '0;
      place_table_q     <= '0;
      place_victim_q    <= '0;
    end else begin
      for (int place = 0; place < LOOKUP_PLACES; place++) begin
        if (result_valid && (result_place == PLACE_BITS'(place))) begin
          if (result_hit) begin
            place_state_q[place] <= PLACE_FREE;
          end else if (result_retry) begin
            place_state_q[place] <= PLACE_RETRY;
            place_held_q[place]  <= 1'b0;
          end else begin
            place_state_q[place] <= PLACE_FORWARD;
          end
          place_victim_q[place] <= 1'b0;
        end

        if ((head_grant && (order_head.index == PLACE_BITS'(place))) || (direct_forward && (result_place == PLACE_BITS'(place))))
          place_table_q[place] <= 1'b1;

        if (place_done[place] || place_fill_done[place]) begin
          place_state_q[place] <= PLACE_FREE;
          place_table_q[place] <= 1'b0;
        end

        if (place_returned[place] || place_fill_release[place]) begin
          place_state_q[place] <= PLACE_RETRY;
          place_held_q[place]  <= 1'b1;
          place_table_q[place] <= 1'b0;
        end

        if (held_clear[place])
          place_held_q[place] <= 1'b0;

        if (dispatch_lookup && (dispatch_place == PLACE_BITS'(place))) begin
          place_state_q[place]  <= PLACE_ENGINE;
          place_held_q[place]   <= 1'b0;
          place_victim_q[place] <= reserve_victim;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int place = 0; place < LOOKUP_PLACES; place++) begin
      if (result_probe && (result_place == PLACE_BITS'(place))) begin
        place_way_q[place]       <= home_result_way;
        place_allocated_q[place] <= home_result_allocated;
      end
      if (dispatch_lookup && (dispatch_place == PLACE_BITS'(place)))
        place_victim_index_q[place] <= free_victim;
    end
  end

  for (genvar place = 0; place < LOOKUP_PLACES; place++) begin : g_place
    logic place_clk;
    logic place_write;

    assign place_write = (dispatch_head || dispatch_bypass) && (dispatch_place == PLACE_BITS'(place));

    kdir_clock_gate u_gate (
      .clk         (clk),
      .enable      (place_write),
      .reset       (reset),
      .test_enable (test_enable),
      .gated_clk   (place_clk)
    );

    lookup_t entry_q;

    always_ff @(posedge place_clk) begin
      entry_q <= dispatch_lookup_data;
    end

    assign place_lookup_q[place] = entry_q;
  end

  // Lines waiting on the hold lists
  always_comb begin
    for (int place = 0; place < LOOKUP_PLACES; place++) begin
      held_lines[place].valid = (place_state_q[place] == PLACE_RETRY) && place_held_q[place];
      held_lines[place].line  = place_lookup_q[place].line;
    end
    held_lines[LOOKUP_PLACES].valid = !queue_empty && head_held_q;
    held_lines[LOOKUP_PLACES].line  = head.lookup.line;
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

  // Slot rules of the home engine
  assert property (@(posedge clk) disable iff (reset || !reset_seen_q) !(home_valid && (home_command == HOME_LOOKUP)) || (!shadow_valid_q[0] && !shadow_valid_q[2]));
  assert property (@(posedge clk) disable iff (reset || !reset_seen_q) !(home_valid && (home_command != HOME_LOOKUP)) || (!shadow_valid_q[2]));

  // Results line up with the places that are in the engine
  assert property (@(posedge clk) disable iff (reset || !reset_seen_q) !(home_result_valid) || (shadow_valid_q[3]));
  assert property (@(posedge clk) disable iff (reset || !reset_seen_q) !(shadow_valid_q[3]) || (home_result_valid));
  assert property (@(posedge clk) disable iff (reset || !reset_seen_q) !(home_result_valid) || ((place_state_q[result_place] == PLACE_ENGINE) && (place_lookup_q[result_place].ticket == home_result_ticket)));
  assert property (@(posedge clk) disable iff (reset || !reset_seen_q) !(victim_valid) || (result_probe && place_victim_q[result_place]));

  // One place per line
  for (genvar first = 0; first < LOOKUP_PLACES; first++) begin : g_unique
    for (genvar second = first + 1; second < LOOKUP_PLACES; second++) begin : g_pair
      assert property (@(posedge clk) disable iff (reset || !reset_seen_q)
        !(place_busy[first] && place_busy[second]) || (place_lookup_q[first].line != place_lookup_q[second].line));
    end
  end

  assert property (@(posedge clk) disable iff (reset || !reset_seen_q) order_count_q <= 4'(LOOKUP_PLACES + VICTIM_PLACES));
  assert property (@(posedge clk) disable iff (reset || !reset_seen_q) queue_count_q <= (QUEUE_BITS+1)'(SLICE_QUEUE_DEPTH));
  assert property (@(posedge clk) disable iff (reset || !reset_seen_q) !(queue_push && !queue_room));
`endif

endmodule

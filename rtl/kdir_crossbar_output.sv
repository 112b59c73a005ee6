// ============================================================================
// kdir_crossbar_output.sv
// Crossbar output and result handling of one spill engine
// ============================================================================

module kdir_crossbar_output
  import kdir_pkg::*;
  import kdir_top_pkg::*;
#(
  parameter int SLICE = 0
) (
  input  logic                                  clk,
  input  logic                                  reset,
  input  logic                                  test_enable,

  // Crossbar inputs of all home slices
  input  forward_t [SLICES-1:0]                 forwards,
  input  forward_request_t [SLICES-1:0]         forward_requests,
  output logic [SLICES-1:0]                     forward_taken,
  input  logic                                  victim_allowed,
  input  logic [HOLD_PLACE_BITS-1:0]            victim_place,
  output logic                                  victim_forwarded,

  // Spill engine
  output logic                                  spill_valid,
  output logic                                  spill_command,
  output logic [LINE_BITS-1:0]                  spill_line,
  output logic [1:0]                            spill_opcode,
  output logic [CORE_BITS-1:0]                  spill_core,
  output logic [TICKET_BITS-1:0]                spill_ticket,
  output logic [SLICE_BITS-1:0]                 spill_home,
  output logic [1:0]                            spill_insert_state,
  output logic [SHARER_BITS-1:0]                spill_insert_sharers,
  input  logic                                  spill_result_valid,
  input  logic [1:0]                            spill_result_kind,
  input  logic [TICKET_BITS-1:0]                spill_result_ticket,
  input  logic [SLICE_BITS-1:0]                 spill_result_home,
  input  logic [1:0]                            spill_result_state,
  input  logic [SHARER_BITS-1:0]                spill_result_sharers,
  input  logic                                  spill_result_corrected,
  input  logic                                  spill_result_fatal,
  input  logic                                  displaced_valid,
  input  logic [LINE_BITS-1:0]                  displaced_line,
  input  logic [1:0]                            displaced_state,
  input  logic [SHARER_BITS-1:0]                displaced_sharers,

  // Hold list of this row
  input  hold_key_t [HOLD_PLACES-1:0]           holds,
  output logic                                  insert_done,
  output logic [HOLD_PLACE_BITS-1:0]            insert_place,
  output hold_entry_t                           displaced,

  // Results
  output response_t                             candidate,
  input  logic                                  candidate_taken,
  output probe_event_t                          probe_event,
  output home_event_t                           insert_event
);

  localparam logic [SLICE_BITS-1:0] SLICE_NUMBER = SLICE_BITS'(SLICE);

  // ==========================================================================
  // Slot mirror and shadow of presented operations
  // ==========================================================================

  // The slice returns the ticket and the kind of each result, so the last
  // stage keeps only the detail: a probe's opcode and core, or an insert's
  // hold place.
  localparam int DETAIL_BITS = 2 + CORE_BITS;

  typedef struct packed {
    logic [HOLD_KEY_BITS-1:0] key;
    logic [DETAIL_BITS-1:0]   detail;
    logic [TICKET_BITS-1:0]   ticket;
  } shadow_t;

  logic    [3:0]             shadow_valid_q;
  shadow_t [2:0]             shadow_q;
  logic    [DETAIL_BITS-1:0] operation_detail_q;
  logic    [3:0]             shadow_held_q;
  logic    [1:0]             buffer_count;
  logic                      present_valid_q;
  logic                      slot;
  logic                      throttle;

  // The choice is made a cycle before the spill engine registers it, so
  // the rules look one cycle ahead. The operation now presented counts
  // towards the next slot, and the result landing now counts as buffered.
  assign slot     = !present_valid_q && !shadow_valid_q[1];
  assign throttle = (4'(buffer_count) + 4'(present_valid_q) + 4'(shadow_valid_q[0]) + 4'(shadow_valid_q[1])
                   + 4'(shadow_valid_q[2]) + 4'(shadow_valid_q[3])) < 4'(RESULT_BUFFER_DEPTH);

  // ==========================================================================
  // Arbitration
  // ==========================================================================

  // Each crossbar input prepares its request a cycle ahead, and it is
  // registered here, so the grant comes from this output's own flops and
  // only the forward's data crosses from the input. A grant that the input
  // does not confirm leaves the register empty: a direct probe's valid
  // follows from its home result late in the cycle, and an input may
  // present a forward for another output instead.
  logic [SLICES-1:0] request_q;
  logic [SLICES-1:0] request_insert_q;
  logic [SLICES-1:0] request_registered_q;
  logic [SLICES-1:0] eligible;
  logic [SLICES-1:0] requests;
  logic [SLICES-1:0] grant;
  logic [SLICES-1:0] confirmed;
  logic              chosen;
  forward_t          selected;

  always_ff @(posedge clk) begin
    if (reset) begin
      request_q <= '0;
    end else begin
      for (int home = 0; home < SLICES; home++) begin
        request_q[home] <= forward_requests[home].destination[SLICE];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int home = 0; home < SLICES; home++) begin
      request_insert_q[home]     <= forward_requests[home].insert;
      request_registered_q[home] <= forward_requests[home].registered;
    end
  end

  always_comb begin
    for (int home = 0; home < SLICES; home++) begin
      eligible[home]  = request_q[home] && (!request_insert_q[home] || victim_allowed) && slot && throttle;
      confirmed[home] = forwards[home].valid && (forwards[home].destination == SLICE_NUMBER);
    end
  end

  assign requests = ((eligible & request_registered_q) != '0) ? (eligible & request_registered_q) : eligible;

  kdir_arbiter #(
    .REQUESTERS (SLICES)
  ) u_arbiter (
    .clk      (clk),
    .reset    (reset),
    .requests (requests),
    .advance  (1'b1),
    .grant    (grant)
  );

  always_comb begin
    selected = '0;
    for (int home = 0; home < SLICES; home++) begin
      if (grant[home])
        selected = selected | forwards[home];
    end
  end

  logic [SLICE_BITS-1:0] source;

  always_comb begin
    source = '0;
    for (int home = 0; home < SLICES; home++) begin
      source = source | (grant[home] ? SLICE_BITS'(home) : '0);
    end
  end

  // Victims always wait in a crossbar register, so their grant is certain
  logic chosen_insert;

  assign chosen           = (grant != '0);
  assign chosen_insert    = ((grant & request_insert_q) != '0);
  assign forward_taken    = grant;
  assign victim_forwarded = chosen_insert;

  // ==========================================================================
  // Spill input register
  // ==========================================================================

  logic                         present_clk;
  logic                         present_insert_q;
  logic [LINE_BITS-1:0]         present_line_q;
  logic [TICKET_BITS-1:0]       present_ticket_q;
  logic [FORWARD_DATA_BITS-1:0] present_data_q;
  logic [SLICE_BITS-1:0]        present_home_q;
  logic [HOLD_PLACE_BITS-1:0]   present_place_q;

  always_ff @(posedge clk) begin
    if (reset)
      present_valid_q <= 1'b0;
    else
      present_valid_q <= ((grant & confirmed) != '0);
  end

  kdir_clock_gate u_gate_present (
    .clk         (clk),
    .enable      (chosen),
    .reset       (reset),
    .test_enable (test_enable),
    .gated_clk   (present_clk)
  );

  always_ff @(posedge present_clk) begin
    present_insert_q <= chosen_insert;
    present_line_q   <= selected.line;
    present_ticket_q <= selected.ticket;
    present_data_q   <= selected.data;
    present_home_q   <= source;
    present_place_q  <= victim_place;
  end

  assign spill_valid          = present_valid_q;
  assign spill_command        = present_insert_q;
  assign spill_line           = present_line_q;
  assign spill_opcode         = present_data_q[CORE_BITS +: 2];
  assign spill_core           = present_data_q[CORE_BITS-1:0];
  assign spill_ticket         = present_ticket_q;
  assign spill_home           = present_home_q;
  assign spill_insert_state   = present_data_q[SHARER_BITS +: 2];
  assign spill_insert_sharers = present_data_q[SHARER_BITS-1:0];

  // ==========================================================================
  // Held check
  // ==========================================================================

  // A probe's key is checked against the hold list one cycle after it is
  // presented, from registers, and then against each displacement this
  // engine reports before the probe's own result. A displacement reported
  // in the cycle of presentation is already on the list by then.
  logic [HOLD_KEY_BITS-1:0] displaced_key;
  logic                     listed;
  shadow_t                  presented;

  assign displaced_key = hold_key(displaced_line);

  always_comb begin
    listed = 1'b0;
    for (int entry = 0; entry < HOLD_PLACES; entry++) begin
      if (holds[entry].valid && (holds[entry].key == shadow_q[0].key))
        listed = 1'b1;
    end
  end

  assign presented.key    = hold_key(present_line_q);
  assign presented.detail = present_insert_q ? DETAIL_BITS'(present_place_q) : {spill_opcode, spill_core};
  assign presented.ticket = present_ticket_q;

  always_ff @(posedge clk) begin
    if (reset)
      shadow_valid_q <= '0;
    else
      shadow_valid_q <= {shadow_valid_q[2:0], present_valid_q};
  end

  always_ff @(posedge clk) begin
    shadow_q           <= {shadow_q[1:0], presented};
    operation_detail_q <= shadow_q[2].detail;
    shadow_held_q[0]   <= 1'b0;
    for (int stage = 1; stage < 4; stage++) begin
      shadow_held_q[stage] <= shadow_held_q[stage-1] || ((stage == 1) && listed)
                           || (displaced_valid && (displaced_key == shadow_q[stage-1].key));
    end
  end

  // ==========================================================================
  // Results
  // ==========================================================================

  logic                    operation_insert;
  logic [1:0]              operation_opcode;
  logic [CORE_BITS-1:0]    operation_core;
  logic                    probe_result;
  logic                    insert_result;
  logic                    hit;
  logic                    returned;
  logic [SHARER_BITS-1:0]  requester;
  response_t               direct;

  assign operation_insert = (spill_result_kind == SPILL_RESULT_INSERTED);
  assign operation_opcode = operation_detail_q[CORE_BITS +: 2];
  assign operation_core   = operation_detail_q[CORE_BITS-1:0];
  assign probe_result     = spill_result_valid && !operation_insert;
  assign insert_result    = spill_result_valid && operation_insert;
  assign hit              = (spill_result_kind == SPILL_RESULT_HIT);
  assign returned         = probe_result && !hit && shadow_held_q[3];
  assign requester        = SHARER_BITS'(1) << operation_core;

  // Entry that a read's fill writes home, registered on its way to the home
  // row because the fill has cycles to spare
  probe_event_t probe_next;
  probe_event_t probe_event_q;
  logic         probe_valid_q;

  always_comb begin
    probe_next          = '0;
    probe_next.valid    = probe_result;
    probe_next.home     = spill_result_home;
    probe_next.ticket   = spill_result_ticket;
    probe_next.returned = returned;
    if (operation_opcode == OPCODE_READ_OWN) begin
      probe_next.state   = STATE_OWNED;
      probe_next.sharers = requester;
    end else begin
      probe_next.state   = STATE_SHARED;
      probe_next.sharers = hit ? (spill_result_sharers | requester) : requester;
    end
  end

  always_ff @(posedge clk) begin
    if (reset)
      probe_valid_q <= 1'b0;
    else
      probe_valid_q <= probe_result;
  end

  always_ff @(posedge clk) begin
    if (probe_result)
      probe_event_q <= probe_next;
  end

  always_comb begin
    probe_event       = probe_event_q;
    probe_event.valid = probe_valid_q;
  end

  always_comb begin
    direct           = '0;
    direct.offered   = shadow_valid_q[3];
    direct.ticket    = spill_result_ticket;
    direct.corrected = spill_result_corrected;
    direct.fatal     = spill_result_fatal;
    if (!operation_insert) begin
      direct.valid   = probe_result && !returned;
      direct.result  = hit ? RESULT_HIT_SPILL : RESULT_MISS;
      direct.state   = hit ? spill_result_state : STATE_INVALID;
      direct.sharers = hit ? spill_result_sharers : '0;
    end else begin
      direct.valid     = insert_result && displaced_valid;
      direct.result    = RESULT_BACK_INVAL;
      direct.state     = displaced_state;
      direct.sharers   = displaced_sharers;
      direct.line      = displaced_line;
      direct.corrected = 1'b0;
      direct.fatal     = 1'b0;
    end
  end

  kdir_result_buffer u_buffer (
    .clk         (clk),
    .reset       (reset),
    .test_enable (test_enable),
    .direct          (direct),
    .due_next        (shadow_valid_q[2]),
    .due_ticket_next (shadow_q[2].ticket),
    .taken           (candidate_taken),
    .candidate       (candidate),
    .count           (buffer_count)
  );

  assign insert_done     = insert_result;
  assign insert_place    = HOLD_PLACE_BITS'(operation_detail_q);
  assign displaced.valid = insert_result && displaced_valid;
  assign displaced.line  = displaced_line;

  assign insert_event.valid     = insert_result && !displaced_valid;
  assign insert_event.ticket    = spill_result_ticket;
  assign insert_event.victim    = 1'b0;
  assign insert_event.corrected = 1'b0;
  assign insert_event.fatal     = 1'b0;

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

  assert property (@(posedge clk) disable iff (reset || !reset_seen_q) !(spill_valid) || (!shadow_valid_q[0] && !shadow_valid_q[2]));
  assert property (@(posedge clk) disable iff (reset || !reset_seen_q) spill_result_valid == shadow_valid_q[3]);
  // A confirmed grant takes a forward for this engine, with the insert bit
  // of its request. A request left standing after a grant is never granted.
  logic [SLICES-1:0] grant_seen_q;

  always_ff @(posedge clk) begin
    grant_seen_q <= grant;
  end

  assert property (@(posedge clk) disable iff (reset || !reset_seen_q) !((grant & confirmed) != '0) || (selected.insert == chosen_insert));
  assert property (@(posedge clk) disable iff (reset || !reset_seen_q) !(chosen_insert) || ((grant & confirmed) != '0));
  assert property (@(posedge clk) disable iff (reset || !reset_seen_q) (grant & grant_seen_q) == '0);
  assert property (@(posedge clk) disable iff (reset || !reset_seen_q) !(displaced_valid) || (insert_result));
`endif

endmodule

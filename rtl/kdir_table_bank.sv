// ============================================================================
// kdir_table_bank.sv
// Probe-ordering table bank of one home row
// ============================================================================

module kdir_table_bank
  import kdir_pkg::*;
  import kdir_top_pkg::*;
#(
  parameter int ROW = 0
) (
  input  logic                                          clk,
  input  logic                                          reset,
  input  logic                                          test_enable,

  // Entry requests from the row's crossbar inputs
  input  logic [SLICES_PER_ROW-1:0]                     request,
  input  logic [SLICES_PER_ROW-1:0][1:0]                request_place,
  input  logic [SLICES_PER_ROW-1:0][TICKET_BITS-1:0]    request_ticket,
  input  logic [SLICES_PER_ROW-1:0]                     request_fills,
  output logic [SLICES_PER_ROW-1:0]                     grant,

  // Spill results
  input  probe_event_t [SLICES-1:0]                     probe_events,

  // Fills and releases
  output logic [SLICES_PER_ROW-1:0]                     fill_valid,
  output logic [SLICES_PER_ROW-1:0]                     fill_release,
  output logic [SLICES_PER_ROW-1:0][1:0]                fill_place,
  output logic [SLICES_PER_ROW-1:0][1:0]                fill_state,
  output logic [SLICES_PER_ROW-1:0][SHARER_BITS-1:0]    fill_sharers,
  input  logic [SLICES_PER_ROW-1:0]                     fill_taken,
  output logic [SLICES_PER_ROW-1:0][LOOKUP_PLACES-1:0]  place_done,
  output logic [SLICES_PER_ROW-1:0][LOOKUP_PLACES-1:0]  place_returned
);

  localparam int INDEX_BITS = $clog2(BANK_ENTRIES);

  typedef enum logic [1:0] {
    PHASE_OUT     = 2'd0,
    PHASE_FILL    = 2'd1,
    PHASE_RELEASE = 2'd2
  } phase_t;

  typedef struct packed {
    logic [1:0]             slice;
    logic [1:0]             place;
    logic [TICKET_BITS-1:0] ticket;
    logic                   fills;
  } owner_t;

  logic   [BANK_ENTRIES-1:0]                    valid_q;
  phase_t [BANK_ENTRIES-1:0]                    phase_q;
  owner_t [BANK_ENTRIES-1:0]                    owner_q;
  logic   [BANK_ENTRIES-1:0][1:0]               state_q;
  logic   [BANK_ENTRIES-1:0][SHARER_BITS-1:0]   sharers_q;

  // ==========================================================================
  // Allocation, one entry per cycle
  // ==========================================================================

  logic [INDEX_BITS-1:0]       free_index;
  logic                        free_found;
  logic [SLICES_PER_ROW-1:0]   request_grant;
  owner_t                      new_owner;

  always_comb begin
    free_index = '0;
    free_found = 1'b0;
    for (int entry = BANK_ENTRIES - 1; entry >= 0; entry--) begin
      if (!valid_q[entry]) begin
        free_index = INDEX_BITS'(entry);
        free_found = 1'b1;
      end
    end
  end

  kdir_arbiter #(
    .REQUESTERS (SLICES_PER_ROW)
  ) u_arbiter (
    .clk      (clk),
    .reset    (reset),
    .requests (request & {SLICES_PER_ROW{free_found}}),
    .advance  (1'b1),
    .grant    (request_grant)
  );

  always_comb begin
    new_owner = '0;
    for (int slice = 0; slice < SLICES_PER_ROW; slice++) begin
      if (request_grant[slice]) begin
        new_owner.slice  = 2'(slice);
        new_owner.place  = request_place[slice];
        new_owner.ticket = request_ticket[slice];
        new_owner.fills  = request_fills[slice];
      end
    end
  end

  assign grant = request_grant;

  // ==========================================================================
  // Spill results
  // ==========================================================================

  logic [BANK_ENTRIES-1:0]                  matched;
  logic [BANK_ENTRIES-1:0]                  matched_returned;
  logic [BANK_ENTRIES-1:0][1:0]             matched_state;
  logic [BANK_ENTRIES-1:0][SHARER_BITS-1:0] matched_sharers;

  always_comb begin
    for (int entry = 0; entry < BANK_ENTRIES; entry++) begin
      matched[entry]          = 1'b0;
      matched_returned[entry] = 1'b0;
      matched_state[entry]    = '0;
      matched_sharers[entry]  = '0;
      for (int source = 0; source < SLICES; source++) begin
        if (valid_q[entry] && (phase_q[entry] == PHASE_OUT) && probe_events[source].valid
            && (probe_events[source].home == {1'(ROW), owner_q[entry].slice})
            && (probe_events[source].ticket == owner_q[entry].ticket)) begin
          matched[entry]          = 1'b1;
          matched_returned[entry] = probe_events[source].returned;
          matched_state[entry]    = probe_events[source].state;
          matched_sharers[entry]  = probe_events[source].sharers;
        end
      end
    end
  end

  // ==========================================================================
  // Fill offers
  // ==========================================================================

  logic [SLICES_PER_ROW-1:0][INDEX_BITS-1:0] fill_index;
  logic [BANK_ENTRIES-1:0]                   fill_free;

  always_comb begin
    for (int slice = 0; slice < SLICES_PER_ROW; slice++) begin
      fill_valid[slice]   = 1'b0;
      fill_index[slice]   = '0;
      for (int entry = BANK_ENTRIES - 1; entry >= 0; entry--) begin
        if (valid_q[entry] && (phase_q[entry] != PHASE_OUT) && (owner_q[entry].slice == 2'(slice))) begin
          fill_valid[slice] = 1'b1;
          fill_index[slice] = INDEX_BITS'(entry);
        end
      end
      fill_release[slice] = (phase_q[fill_index[slice]] == PHASE_RELEASE);
      fill_place[slice]   = owner_q[fill_index[slice]].place;
      fill_state[slice]   = state_q[fill_index[slice]];
      fill_sharers[slice] = sharers_q[fill_index[slice]];
    end
  end

  always_comb begin
    for (int entry = 0; entry < BANK_ENTRIES; entry++) begin
      fill_free[entry] = 1'b0;
      for (int slice = 0; slice < SLICES_PER_ROW; slice++) begin
        if (fill_taken[slice] && fill_valid[slice] && (fill_index[slice] == INDEX_BITS'(entry)))
          fill_free[entry] = 1'b1;
      end
    end
  end

  // Evicts and queries end at their spill result
  always_comb begin
    place_done     = '0;
    place_returned = '0;
    for (int entry = 0; entry < BANK_ENTRIES; entry++) begin
      if (matched[entry] && !owner_q[entry].fills) begin
        if (matched_returned[entry])
          place_returned[owner_q[entry].slice][owner_q[entry].place] = 1'b1;
        else
          place_done[owner_q[entry].slice][owner_q[entry].place] = 1'b1;
      end
    end
  end

  // ==========================================================================
  // Entries
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (reset) begin
      valid_q <= '0;
    end else begin
      for (int entry = 0; entry < BANK_ENTRIES; entry++) begin
        if (fill_free[entry] || (matched[entry] && !owner_q[entry].fills))
          valid_q[entry] <= 1'b0;
        if ((request_grant != '0) && (free_index == INDEX_BITS'(entry)))
          valid_q[entry] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < BANK_ENTRIES; entry++) begin
      if ((request_grant != '0) && (free_index == INDEX_BITS'(entry)))
        phase_q[entry] <= PHASE_OUT;
      else if (matched[entry])
        phase_q[entry] <= matched_returned[entry] ? PHASE_RELEASE : PHASE_FILL;
    end
  end

  for (genvar entry = 0; entry < BANK_ENTRIES; entry++) begin : g_entry
    logic owner_clk;
    logic data_clk;
    logic owner_write;

    assign owner_write = (request_grant != '0) && (free_index == INDEX_BITS'(entry));

    kdir_clock_gate u_gate_owner (
      .clk         (clk),
      .enable      (owner_write),
      .reset       (reset),
      .test_enable (test_enable),
      .gated_clk   (owner_clk)
    );

    kdir_clock_gate u_gate_data (
      .clk         (clk),
      .enable      (matched[entry]),
      .reset       (reset),
      .test_enable (test_enable),
      .gated_clk   (data_clk)
    );

    owner_t                 owner_entry_q;
    logic [1:0]             state_entry_q;
    logic [SHARER_BITS-1:0] sharers_entry_q;

    always_ff @(posedge owner_clk) begin
      owner_entry_q <= new_owner;
    end

    always_ff @(posedge data_clk) begin
      state_entry_q   <= matched_state[entry];
      sharers_entry_q <= matched_sharers[entry];
    end

    assign owner_q[entry]   = owner_entry_q;
    assign state_q[entry]   = state_entry_q;
    assign sharers_q[entry] = sharers_entry_q;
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

  // One entry per lookup, and so one entry per line
  for (genvar first = 0; first < BANK_ENTRIES; first++) begin : g_unique
    for (genvar second = first + 1; second < BANK_ENTRIES; second++) begin : g_pair
      assert property (@(posedge clk) disable iff (reset || !reset_seen_q)
        !(valid_q[first] && valid_q[second]) || (owner_q[first].ticket != owner_q[second].ticket));
    end
  end

  assert property (@(posedge clk) disable iff (reset || !reset_seen_q) (request_grant & (request_grant - 1'b1)) == '0);
`endif

endmodule

// ============================================================================
// kdir_hold_check.sv
// Hold check of waiting lookups, one per cycle
// ============================================================================

module kdir_hold_check
  import kdir_pkg::*;
  import kdir_top_pkg::*;
(
  input  logic                                                  clk,
  input  logic                                                  reset,
  input  hold_entry_t [SLICES_PER_ROW-1:0][WAITING_LOOKUPS-1:0] waiting,
  input  hold_key_t [2*HOLD_PLACES-1:0]                         holds,
  output logic [SLICES_PER_ROW-1:0][WAITING_LOOKUPS-1:0]        clear
);

  localparam int PLACES  = SLICES_PER_ROW * LOOKUP_PLACES;
  localparam int ENTRIES = SLICES_PER_ROW * SLICE_QUEUE_DEPTH;

  // ==========================================================================
  // Choice of one waiting lookup
  // ==========================================================================

  // The choice and its key are registered and compared with the lists in
  // the next cycle, so the queue state that offers a lookup and the compare
  // stand in different cycles. A held lookup cannot leave, so the one under
  // compare is still there when its clear comes, and it is left out of the
  // choice meanwhile. Queue entries and returned places take turns when
  // both wait, and each group is served round-robin, so a lookup whose line
  // stays held cannot shut out the others.
  logic [ENTRIES-1:0] entry_waiting;
  logic [ENTRIES-1:0] entry_requests;
  logic [ENTRIES-1:0] entry_grant;
  logic [ENTRIES-1:0] entry_checked_q;
  logic [PLACES-1:0]  place_waiting;
  logic [PLACES-1:0]  place_requests;
  logic [PLACES-1:0]  place_grant;
  logic [PLACES-1:0]  place_checked_q;
  logic               place_turn_q;
  logic               check_entry;
  logic               check_place;

  always_comb begin
    for (int slice = 0; slice < SLICES_PER_ROW; slice++) begin
      for (int place = 0; place < LOOKUP_PLACES; place++) begin
        place_waiting[slice*LOOKUP_PLACES + place] = waiting[slice][place].valid;
      end
      for (int entry = 0; entry < SLICE_QUEUE_DEPTH; entry++) begin
        entry_waiting[slice*SLICE_QUEUE_DEPTH + entry] = waiting[slice][LOOKUP_PLACES + entry].valid;
      end
    end
  end

  assign entry_requests = entry_waiting & ~entry_checked_q;
  assign place_requests = place_waiting & ~place_checked_q;
  assign check_entry    = (entry_requests != '0) && ((place_requests == '0) || !place_turn_q);
  assign check_place    = !check_entry && (place_requests != '0);

  kdir_arbiter #(
    .REQUESTERS (ENTRIES)
  ) u_entry_arbiter (
    .clk      (clk),
    .reset    (reset),
    .requests (entry_requests),
    .advance  (check_entry),
    .grant    (entry_grant)
  );

  kdir_arbiter #(
    .REQUESTERS (PLACES)
  ) u_place_arbiter (
    .clk      (clk),
    .reset    (reset),
    .requests (place_requests),
    .advance  (check_place),
    .grant    (place_grant)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      entry_checked_q <= '0;
      place_checked_q <= '0;
      place_turn_q    <= 1'b0;
    end else begin
      entry_checked_q <= entry_grant & {ENTRIES{check_entry}};
      place_checked_q <= place_grant & {PLACES{check_place}};
      if ((entry_requests != '0) && (place_requests != '0))
        place_turn_q <= check_entry;
    end
  end

  logic [LINE_BITS-1:0]     entry_line;
  logic [LINE_BITS-1:0]     place_line;
  logic [HOLD_KEY_BITS-1:0] key_q;

  always_comb begin
    entry_line = '0;
    place_line = '0;
    for (int slice = 0; slice < SLICES_PER_ROW; slice++) begin
      for (int place = 0; place < LOOKUP_PLACES; place++) begin
        if (place_grant[slice*LOOKUP_PLACES + place])
          place_line = place_line | waiting[slice][place].line;
      end
      for (int entry = 0; entry < SLICE_QUEUE_DEPTH; entry++) begin
        if (entry_grant[slice*SLICE_QUEUE_DEPTH + entry])
          entry_line = entry_line | waiting[slice][LOOKUP_PLACES + entry].line;
      end
    end
  end

  always_ff @(posedge clk) begin
    key_q <= hold_key(check_entry ? entry_line : place_line);
  end

  // ==========================================================================
  // Compare
  // ==========================================================================

  logic held;

  always_comb begin
    held = 1'b0;
    for (int entry = 0; entry < 2*HOLD_PLACES; entry++) begin
      if (holds[entry].valid && (holds[entry].key == key_q))
        held = 1'b1;
    end
  end

  for (genvar slice = 0; slice < SLICES_PER_ROW; slice++) begin : g_clear
    assign clear[slice] = {entry_checked_q[slice*SLICE_QUEUE_DEPTH +: SLICE_QUEUE_DEPTH]
                         & entry_waiting[slice*SLICE_QUEUE_DEPTH +: SLICE_QUEUE_DEPTH] & {SLICE_QUEUE_DEPTH{!held}},
                           place_checked_q[slice*LOOKUP_PLACES +: LOOKUP_PLACES]
                         & place_waiting[slice*LOOKUP_PLACES +: LOOKUP_PLACES] & {LOOKUP_PLACES{!held}}};
  end

endmodule

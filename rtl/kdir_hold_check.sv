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
  input  hold_entry_t [SLICES_PER_ROW-1:0][LOOKUP_PLACES:0]     waiting,
  input  hold_key_t [2*HOLD_PLACES-1:0]                         holds,
  output logic [SLICES_PER_ROW-1:0][LOOKUP_PLACES:0]            clear
);

  localparam int HEAD       = LOOKUP_PLACES;
  localparam int CANDIDATES = SLICES_PER_ROW * LOOKUP_PLACES;

  // ==========================================================================
  // Choice of one waiting lookup
  // ==========================================================================

  // The choice and its key are registered and compared with the lists in
  // the next cycle, so the queue count that selects a head and the compare
  // stand in different cycles. A lookup under compare is left out of the
  // choice. Queue heads and returned places take turns when both wait, so a
  // head whose line stays held cannot shut out the places.
  logic [SLICES_PER_ROW-1:0] head_waiting;
  logic [SLICES_PER_ROW-1:0] head_requests;
  logic [SLICES_PER_ROW-1:0] head_grant;
  logic [SLICES_PER_ROW-1:0] head_checked_q;
  logic [CANDIDATES-1:0]     place_waiting;
  logic [CANDIDATES-1:0]     place_requests;
  logic [CANDIDATES-1:0]     place_grant;
  logic [CANDIDATES-1:0]     place_checked_q;
  logic                      place_turn_q;
  logic                      check_head;
  logic                      check_place;

  always_comb begin
    for (int slice = 0; slice < SLICES_PER_ROW; slice++) begin
      head_waiting[slice] = waiting[slice][HEAD].valid;
    end
    for (int candidate = 0; candidate < CANDIDATES; candidate++) begin
      place_waiting[candidate] = waiting[candidate / LOOKUP_PLACES][candidate % LOOKUP_PLACES].valid;
    end
  end

  assign head_requests  = head_waiting & ~head_checked_q;
  assign place_requests = place_waiting & ~place_checked_q;
  assign check_head     = (head_requests != '0) && ((place_requests == '0) || !place_turn_q);
  assign check_place    = !check_head && (place_requests != '0);

  kdir_arbiter #(
    .REQUESTERS (SLICES_PER_ROW)
  ) u_head_arbiter (
    .clk      (clk),
    .reset    (reset),
    .requests (head_requests),
    .advance  (check_head),
    .grant    (head_grant)
  );

  kdir_arbiter #(
    .REQUESTERS (CANDIDATES)
  ) u_place_arbiter (
    .clk      (clk),
    .reset    (reset),
    .requests (place_requests),
    .advance  (check_place),
    .grant    (place_grant)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      head_checked_q  <= '0;
      place_checked_q <= '0;
      place_turn_q    <= 1'b0;
    end else begin
      head_checked_q  <= head_grant & {SLICES_PER_ROW{check_head}};
      place_checked_q <= place_grant & {CANDIDATES{check_place}};
      if ((head_requests != '0) && (place_requests != '0))
        place_turn_q <= check_head;
    end
  end

  logic [LINE_BITS-1:0]     head_line;
  logic [LINE_BITS-1:0]     place_line;
  logic [HOLD_KEY_BITS-1:0] key_q;

  always_comb begin
    head_line = '0;
    for (int slice = 0; slice < SLICES_PER_ROW; slice++) begin
      if (head_grant[slice])
        head_line = head_line | waiting[slice][HEAD].line;
    end
    place_line = '0;
    for (int candidate = 0; candidate < CANDIDATES; candidate++) begin
      if (place_grant[candidate])
        place_line = place_line | waiting[candidate / LOOKUP_PLACES][candidate % LOOKUP_PLACES].line;
    end
  end

  always_ff @(posedge clk) begin
    key_q <= hold_key(check_head ? head_line : place_line);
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
    assign clear[slice] = {head_checked_q[slice] && head_waiting[slice] && !held,
                           place_checked_q[slice*LOOKUP_PLACES +: LOOKUP_PLACES]
                         & place_waiting[slice*LOOKUP_PLACES +: LOOKUP_PLACES] & {LOOKUP_PLACES{!held}}};
  end

endmodule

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

  // Queue heads and returned places take turns when both wait, so a head
  // whose line stays held cannot shut out the places. Heads are chosen in
  // the cycle they are checked; places, which wait for completions anyway,
  // are chosen a cycle ahead.
  logic [CANDIDATES-1:0]     place_grant_q;
  logic [CANDIDATES-1:0]     place_chosen;
  logic [SLICES_PER_ROW-1:0] head_requests;
  logic [SLICES_PER_ROW-1:0] head_grant;
  logic [HOLD_KEY_BITS-1:0]  head_key;
  logic [CANDIDATES-1:0]     place_requests;
  logic [CANDIDATES-1:0]     place_grant;
  logic [HOLD_KEY_BITS-1:0]  place_key;
  logic                      place_turn_q;
  logic                      check_head;

  always_comb begin
    for (int slice = 0; slice < SLICES_PER_ROW; slice++) begin
      head_requests[slice] = waiting[slice][HEAD].valid;
    end
    for (int candidate = 0; candidate < CANDIDATES; candidate++) begin
      place_requests[candidate] = waiting[candidate / LOOKUP_PLACES][candidate % LOOKUP_PLACES].valid;
    end
  end

  assign place_chosen = place_grant_q & place_requests;
  assign check_head   = (head_requests != '0) && ((place_chosen == '0) || !place_turn_q);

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
    .advance  (1'b1),
    .grant    (place_grant)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      place_grant_q <= '0;
      place_turn_q  <= 1'b0;
    end else begin
      place_grant_q <= place_grant;
      if ((head_requests != '0) && (place_chosen != '0))
        place_turn_q <= check_head;
    end
  end

  always_comb begin
    head_key = '0;
    for (int slice = 0; slice < SLICES_PER_ROW; slice++) begin
      if (head_grant[slice])
        head_key = head_key | hold_key(waiting[slice][HEAD].line);
    end
    place_key = '0;
    for (int candidate = 0; candidate < CANDIDATES; candidate++) begin
      if (place_chosen[candidate])
        place_key = place_key | hold_key(waiting[candidate / LOOKUP_PLACES][candidate % LOOKUP_PLACES].line);
    end
  end

  // ==========================================================================
  // Compare
  // ==========================================================================

  logic [HOLD_KEY_BITS-1:0] key;
  logic                     held;

  assign key = check_head ? head_key : place_key;

  always_comb begin
    held = 1'b0;
    for (int entry = 0; entry < 2*HOLD_PLACES; entry++) begin
      if (holds[entry].valid && (holds[entry].key == key))
        held = 1'b1;
    end
  end

  for (genvar slice = 0; slice < SLICES_PER_ROW; slice++) begin : g_clear
    assign clear[slice] = {check_head && head_grant[slice] && !held,
                           place_chosen[slice*LOOKUP_PLACES +: LOOKUP_PLACES] & {LOOKUP_PLACES{!check_head && !held}}};
  end

endmodule

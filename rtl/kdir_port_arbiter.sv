// ============================================================================
// kdir_port_arbiter.sv
// Round-robin arbiter over groups of four
// ============================================================================

module kdir_port_arbiter #(
  parameter int REQUESTERS = 4
) (
  input  logic                  clk,
  input  logic                  reset,
  input  logic [REQUESTERS-1:0] requests,
  input  logic                  advance,
  output logic [REQUESTERS-1:0] grant
);

  localparam int GROUP  = 4;
  localparam int GROUPS = (REQUESTERS + GROUP - 1) / GROUP;
  localparam int PADDED = GROUPS * GROUP;

  // Lowest set bit of a short vector
  function automatic logic [GROUP-1:0] first_in_group(input logic [GROUP-1:0] value);
    logic [GROUP-1:0] first;
    logic             below;
    below = 1'b0;
    for (int index = 0; index < GROUP; index++) begin
      first[index] = value[index] && !below;
      below        = below || value[index];
    end
    return first;
  endfunction

  function automatic logic [GROUPS-1:0] first_group(input logic [GROUPS-1:0] value);
    logic [GROUPS-1:0] first;
    logic              below;
    below = 1'b0;
    for (int index = 0; index < GROUPS; index++) begin
      first[index] = value[index] && !below;
      below        = below || value[index];
    end
    return first;
  endfunction

  // Lowest set bit, found per group and then across groups
  function automatic logic [PADDED-1:0] first_of(input logic [PADDED-1:0] value);
    logic [GROUPS-1:0] occupied;
    logic [GROUPS-1:0] chosen;
    logic [PADDED-1:0] first;
    for (int group = 0; group < GROUPS; group++) begin
      occupied[group] = (value[group*GROUP +: GROUP] != '0);
    end
    chosen = first_group(occupied);
    for (int group = 0; group < GROUPS; group++) begin
      first[group*GROUP +: GROUP] = first_in_group(value[group*GROUP +: GROUP]) & {GROUP{chosen[group]}};
    end
    return first;
  endfunction

  // Set in every bit above the lowest set bit of value
  function automatic logic [REQUESTERS-1:0] above_first(input logic [REQUESTERS-1:0] value);
    logic [REQUESTERS-1:0] spread;
    spread = value;
    for (int step = 1; step < REQUESTERS; step = step * 2) begin
      spread = spread | (spread << step);
    end
    return spread << 1;
  endfunction

  // ==========================================================================
  // Grant
  // ==========================================================================

  // Requesters at or above the priority mask go first
  logic [REQUESTERS-1:0] priority_q;
  logic [PADDED-1:0]     upper;
  logic [PADDED-1:0]     all;
  logic [PADDED-1:0]     upper_first;
  logic [PADDED-1:0]     any_first;
  logic                  upper_found;

  assign upper       = PADDED'(requests & priority_q);
  assign all         = PADDED'(requests);
  assign upper_found = (upper != '0);
  assign upper_first = first_of(upper);
  assign any_first   = first_of(all);
  assign grant       = upper_found ? upper_first[REQUESTERS-1:0] : any_first[REQUESTERS-1:0];

  // ==========================================================================
  // Priority
  // ==========================================================================

  // After a grant the requesters above the winner take priority. The mask
  // is taken from the requests directly, in parallel with the grant.
  logic [REQUESTERS-1:0] next_priority;

  assign next_priority = upper_found ? above_first(upper[REQUESTERS-1:0]) : above_first(requests);

  always_ff @(posedge clk) begin
    if (reset)
      priority_q <= '1;
    else if (advance && (requests != '0))
      priority_q <= next_priority;
  end

endmodule

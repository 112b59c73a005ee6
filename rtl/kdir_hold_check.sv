// ============================================================================
// kdir_hold_check.sv
// Exact hold check of waiting lookups, one per cycle
// ============================================================================

module kdir_hold_check
  import kdir_pkg::*;
  import kdir_top_pkg::*;
(
  input  logic                                                  clk,
  input  logic                                                  reset,
  input  hold_entry_t [SLICES_PER_ROW-1:0][LOOKUP_PLACES:0]     waiting,
  input  hold_entry_t [2*HOLD_PLACES-1:0]                       holds,
  output logic [SLICES_PER_ROW-1:0][LOOKUP_PLACES:0]            clear
);

  localparam int CANDIDATES = SLICES_PER_ROW * (LOOKUP_PLACES + 1);

  logic [CANDIDATES-1:0]  requests;
  logic [CANDIDATES-1:0]  grant;
  logic [LINE_BITS-1:0]   line;
  logic                   held;

  always_comb begin
    for (int candidate = 0; candidate < CANDIDATES; candidate++) begin
      requests[candidate] = waiting[candidate / (LOOKUP_PLACES + 1)][candidate % (LOOKUP_PLACES + 1)].valid;
    end
  end

  kdir_arbiter #(
    .REQUESTERS (CANDIDATES)
  ) u_arbiter (
    .clk      (clk),
    .reset    (reset),
    .requests (requests),
    .advance  (1'b1),
    .grant    (grant)
  );

  always_comb begin
    line = '0;
    for (int candidate = 0; candidate < CANDIDATES; candidate++) begin
      if (grant[candidate])
        line = line | waiting[candidate / (LOOKUP_PLACES + 1)][candidate % (LOOKUP_PLACES + 1)].line;
    end
  end

  always_comb begin
    held = 1'b0;
    for (int entry = 0; entry < 2*HOLD_PLACES; entry++) begin
      if (holds[entry].valid && (holds[entry].line == line))
        held = 1'b1;
    end
  end

  always_comb begin
    for (int candidate = 0; candidate < CANDIDATES; candidate++) begin
      clear[candidate / (LOOKUP_PLACES + 1)][candidate % (LOOKUP_PLACES + 1)] = grant[candidate] && !held;
    end
  end

endmodule

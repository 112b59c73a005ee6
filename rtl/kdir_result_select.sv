// ============================================================================
// kdir_result_select.sv
// Choice of one row result for a mesh port
// ============================================================================

module kdir_result_select
  import kdir_pkg::*;
  import kdir_top_pkg::*;
#(
  parameter int PORT = 0
) (
  input  logic                        clk,
  input  logic                        reset,

  // Results of this row's engines
  input  response_t [ROW_ENGINES-1:0] candidates,
  input  logic [ROW_ENGINES-1:0]      taken_all,

  // Port
  input  logic                        accept,
  output logic [ROW_ENGINES-1:0]      grant,
  output logic                        request_next,
  output port_result_t                result
);

  localparam logic [1:0] PORT_NUMBER = 2'(PORT);

  // ==========================================================================
  // Requests
  // ==========================================================================

  // Requests and their pairs are registered from the engines' offers of the
  // next cycle, so the choice starts from flops. Whether a result straight
  // from a slice is there, and its data, arrive late. After a take by any
  // port the engine's offer for that outcome is used.
  logic [ROW_ENGINES-1:0]                  request_q;
  logic [ROW_ENGINES-1:0][PAIR_BITS-1:0]   request_pair_q;
  logic [ROW_ENGINES-1:0]                  request_back_q;
  logic [ROW_ENGINES-1:0]                  requests;
  logic [ROW_ENGINES-1:0][TICKET_BITS-1:0] request_ticket;
  logic [ROW_ENGINES-1:0]                  present;

  assign requests = row_requests(candidates, taken_all, PORT_NUMBER);

  always_comb begin
    for (int engine = 0; engine < ROW_ENGINES; engine++) begin
      present[engine]        = candidates[engine].valid;
      request_ticket[engine] = (taken_all[engine] && present[engine]) ? candidates[engine].ticket_after_take
                                                                      : candidates[engine].ticket;
    end
  end

  always_ff @(posedge clk) begin
    if (reset)
      request_q <= '0;
    else
      request_q <= requests;
  end

  always_ff @(posedge clk) begin
    for (int engine = 0; engine < ROW_ENGINES; engine++) begin
      request_pair_q[engine] <= ticket_pair(request_ticket[engine]);
      request_back_q[engine] <= ticket_back(request_ticket[engine]);
    end
  end

  assign request_next = (requests != '0);

  // ==========================================================================
  // Choice
  // ==========================================================================

  // Round robin over the row. The priority moves only when the port takes
  // the choice, so a result passed over for another one is chosen again.
  kdir_port_arbiter #(
    .REQUESTERS (ROW_ENGINES)
  ) u_arbiter (
    .clk      (clk),
    .reset    (reset),
    .requests (request_q),
    .advance  (accept),
    .grant    (grant)
  );

  always_comb begin
    result = '0;
    for (int engine = 0; engine < ROW_ENGINES; engine++) begin
      if (grant[engine]) begin
        result.back      = result.back | request_back_q[engine];
        result.pair      = result.pair | request_pair_q[engine];
        result.result    = result.result | candidates[engine].result;
        result.state     = result.state | candidates[engine].state;
        result.sharers   = result.sharers | candidates[engine].sharers;
        result.corrected = result.corrected | candidates[engine].corrected;
        result.fatal     = result.fatal | candidates[engine].fatal;
        result.line      = result.line | candidates[engine].line;
      end
    end
    result.valid = ((grant & present) != '0);
  end

endmodule

// ============================================================================
// kdir_arrival_order.sv
// Arrival order numbers of lookups per home slice
// ============================================================================

module kdir_arrival_order
  import kdir_pkg::*;
  import kdir_top_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  reset,
  input  arrival_t [PORTS-1:0]                  arrivals,
  input  logic [SLICES-1:0]                     admissions,
  output logic [SLICES-1:0][ORDER_BITS-1:0]     serve_order,
  output logic [PORTS-1:0][ORDER_BITS-1:0]      arrival_order,
  output logic [PORTS-1:0]                      arrival_first
);

  // Each strip keeps an identical copy, fed by the same arrivals and
  // admissions, so that both see the same numbers in every cycle.
  logic [SLICES-1:0][ORDER_BITS-1:0] arrive_q;
  logic [SLICES-1:0][ORDER_BITS-1:0] serve_q;
  logic [SLICES-1:0][2:0]            arriving;
  logic [SLICES-1:0][ORDER_BITS-1:0] arrive_next;
  logic [SLICES-1:0][ORDER_BITS-1:0] serve_next;
  logic [SLICES-1:0]                 caught_up_q;

  // A slice whose lookups have all been admitted is caught up, kept as a
  // flag so that the first arrival needs no compare of order numbers
  always_comb begin
    for (int port = 0; port < PORTS; port++) begin
      logic [ORDER_BITS-1:0] earlier;
      logic                  shared;
      earlier = '0;
      shared  = 1'b0;
      for (int other = 0; other < port; other++) begin
        if (arrivals[other].valid && (arrivals[other].home == arrivals[port].home)) begin
          earlier = earlier + 1'b1;
          shared  = 1'b1;
        end
      end
      arrival_order[port] = arrive_q[arrivals[port].home] + earlier;
      arrival_first[port] = arrivals[port].valid && !shared && caught_up_q[arrivals[port].home];
    end
  end

  always_comb begin
    for (int slice = 0; slice < SLICES; slice++) begin
      arriving[slice] = '0;
      for (int port = 0; port < PORTS; port++) begin
        if (arrivals[port].valid && (arrivals[port].home == SLICE_BITS'(slice)))
          arriving[slice] = arriving[slice] + 1'b1;
      end
    end
  end

  always_comb begin
    for (int slice = 0; slice < SLICES; slice++) begin
      arrive_next[slice] = arrive_q[slice] + ORDER_BITS'(arriving[slice]);
      serve_next[slice]  = serve_q[slice] + ORDER_BITS'(admissions[slice]);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      arrive_q    <= '0;
      serve_q     <= '0;
      caught_up_q <= '1;
    end else begin
      arrive_q <= arrive_next;
      serve_q  <= serve_next;
      for (int slice = 0; slice < SLICES; slice++) begin
        caught_up_q[slice] <= (arrive_next[slice] == serve_next[slice]);
      end
    end
  end

  assign serve_order = serve_q;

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

  // Waiting lookups never exceed the credits of all ports
  for (genvar slice = 0; slice < SLICES; slice++) begin : g_check
    assert property (@(posedge clk) disable iff (reset || !reset_seen_q)
      ORDER_BITS'(arrive_q[slice] - serve_q[slice]) <= ORDER_BITS'(PORTS * REQ_CREDITS));
  end
`endif

endmodule

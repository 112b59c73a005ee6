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
  input  logic [SLICES-1:0]                     exact,
  output logic [SLICES-1:0][ORDER_BITS-1:0]     serve_order,
  output logic [PORTS-1:0][ORDER_BITS-1:0]      arrival_order,
  output logic [PORTS-1:0]                      arrival_due,
  output logic [SLICES-1:0]                     caught_up
);

  // Each strip keeps a copy, fed by the same arrivals. A strip counts the
  // admissions of its own slices, marked exact, in the cycle they happen and
  // those of the other row a cycle late, so its serve numbers for the other
  // row lag by a cycle. The dispatchers read their own slice's numbers,
  // which are exact. The ports see every slice's admissions a cycle late,
  // so that no admission reaches a port's choice in the cycle it is decided.
  logic [SLICES-1:0][ORDER_BITS-1:0] arrive_q;
  logic [SLICES-1:0][ORDER_BITS-1:0] serve_q;

  // A slice whose lookups have all been admitted is caught up, kept as a
  // flag so that its first arrival needs no compare of order numbers
  logic [SLICES-1:0]                 caught_up_q;

  // ==========================================================================
  // Arrivals per slice
  // ==========================================================================

  // Homes are one-hot, so each slice sees its own arrivals directly. The
  // arrivals at lower ports of the same cycle are counted per slice, in
  // unary.
  logic [PORTS-1:0][SLICES-1:0] arriving_at;
  logic [PORTS:0][SLICES-1:0]   ahead_none;
  logic [PORTS:0][SLICES-1:0]   ahead_one;
  logic [PORTS:0][SLICES-1:0]   ahead_two;
  logic [PORTS:0][SLICES-1:0]   ahead_three;
  logic [SLICES-1:0]            arriving_four;

  assign ahead_none[0]  = '1;
  assign ahead_one[0]   = '0;
  assign ahead_two[0]   = '0;
  assign ahead_three[0] = '0;

  for (genvar port = 0; port < PORTS; port++) begin : g_count
    assign arriving_at[port]   = arrivals[port].home & {SLICES{arrivals[port].valid}};
    assign ahead_none[port+1]  = ahead_none[port] & ~arriving_at[port];
    assign ahead_one[port+1]   = (ahead_one[port] & ~arriving_at[port]) | (ahead_none[port] & arriving_at[port]);
    assign ahead_two[port+1]   = (ahead_two[port] & ~arriving_at[port]) | (ahead_one[port] & arriving_at[port]);
    assign ahead_three[port+1] = (ahead_three[port] & ~arriving_at[port]) | (ahead_two[port] & arriving_at[port]);
  end

  assign arriving_four = arriving_at[0] & arriving_at[1] & arriving_at[2] & arriving_at[3];

  // Sums prepared on the registers
  logic [SLICES-1:0][ORDER_BITS-1:0] arrive_one;
  logic [SLICES-1:0][ORDER_BITS-1:0] arrive_two;
  logic [SLICES-1:0][ORDER_BITS-1:0] arrive_three;
  logic [SLICES-1:0][ORDER_BITS-1:0] arrive_four;
  logic [SLICES-1:0][ORDER_BITS-1:0] serve_plus;
  logic [SLICES-1:0]                 one_behind;

  for (genvar slice = 0; slice < SLICES; slice++) begin : g_sum
    assign arrive_one[slice]   = arrive_q[slice] + ORDER_BITS'(1);
    assign arrive_two[slice]   = arrive_q[slice] + ORDER_BITS'(2);
    assign arrive_three[slice] = arrive_q[slice] + ORDER_BITS'(3);
    assign arrive_four[slice]  = arrive_q[slice] + ORDER_BITS'(4);
    assign serve_plus[slice]   = serve_q[slice] + ORDER_BITS'(1);
    assign one_behind[slice]   = (arrive_q[slice] == serve_plus[slice]);
  end

  // Order numbers of the arrivals
  for (genvar port = 0; port < PORTS; port++) begin : g_arrival
    logic [SLICES-1:0] at_none;
    logic [SLICES-1:0] at_one;
    logic [SLICES-1:0] at_two;
    logic [SLICES-1:0] at_three;

    assign at_none  = arriving_at[port] & ahead_none[port];
    assign at_one   = arriving_at[port] & ahead_one[port];
    assign at_two   = arriving_at[port] & ahead_two[port];
    assign at_three = arriving_at[port] & ahead_three[port];

    always_comb begin
      arrival_order[port] = '0;
      for (int slice = 0; slice < SLICES; slice++) begin
        arrival_order[port] = arrival_order[port]
                            | (arrive_q[slice] & {ORDER_BITS{at_none[slice]}})
                            | (arrive_one[slice] & {ORDER_BITS{at_one[slice]}})
                            | (arrive_two[slice] & {ORDER_BITS{at_two[slice]}})
                            | (arrive_three[slice] & {ORDER_BITS{at_three[slice]}});
      end
    end
  end

  // An arrival is due when its order number is its slice's next to serve
  // now, as the ports see it: from the distance between the counters and
  // the arrivals ahead of it, and for the other row, whose counters lag,
  // the admission of the cycle before.
  for (genvar port = 0; port < PORTS; port++) begin : g_due
    logic [SLICES-1:0] due_same;
    logic [SLICES-1:0] due_plus;

    assign due_same          = caught_up_q & ahead_none[port];
    assign due_plus          = (caught_up_q & ahead_one[port]) | (one_behind & ahead_none[port]);
    assign arrival_due[port] = ((arriving_at[port] & ((admissions & ~exact & due_plus) | (~(admissions & ~exact) & due_same))) != '0);
  end

  // ==========================================================================
  // Counters
  // ==========================================================================

  // Arrivals of a cycle select a prepared sum, admissions an increment. A
  // slice is caught up next when it is level now and its arrivals match its
  // admission, or one behind with that lookup admitted and none arriving.
  logic [SLICES-1:0][ORDER_BITS-1:0] arrive_next;
  logic [SLICES-1:0][ORDER_BITS-1:0] serve_next;
  logic [SLICES-1:0]                 caught_up_next;
  logic [SLICES-1:0]                 arrive_none;
  logic [SLICES-1:0]                 arrive_single;
  logic [SLICES-1:0]                 arrive_pair;
  logic [SLICES-1:0]                 arrive_triple;

  assign arrive_none   = ahead_none[PORTS];
  assign arrive_single = ahead_one[PORTS];
  assign arrive_pair   = ahead_two[PORTS];
  assign arrive_triple = ahead_three[PORTS];

  for (genvar slice = 0; slice < SLICES; slice++) begin : g_next
    assign arrive_next[slice] = (arrive_q[slice] & {ORDER_BITS{arrive_none[slice]}})
                              | (arrive_one[slice] & {ORDER_BITS{arrive_single[slice]}})
                              | (arrive_two[slice] & {ORDER_BITS{arrive_pair[slice]}})
                              | (arrive_three[slice] & {ORDER_BITS{arrive_triple[slice]}})
                              | (arrive_four[slice] & {ORDER_BITS{arriving_four[slice]}});
    assign serve_next[slice]  = admissions[slice] ? serve_plus[slice] : serve_q[slice];
    assign caught_up_next[slice] = (arrive_none[slice] && ((caught_up_q[slice] && !admissions[slice])
                                                           || (one_behind[slice] && admissions[slice])))
                                || (arrive_single[slice] && caught_up_q[slice] && admissions[slice]);
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      arrive_q    <= '0;
      serve_q     <= '0;
      caught_up_q <= '1;
    end else begin
      arrive_q    <= arrive_next;
      serve_q     <= serve_next;
      caught_up_q <= caught_up_next;
    end
  end

  assign serve_order = serve_q;
  assign caught_up   = caught_up_q;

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
    assert property (@(posedge clk) disable iff (reset || !reset_seen_q)
      caught_up_q[slice] == (arrive_q[slice] == serve_q[slice]));
  end

  for (genvar port = 0; port < PORTS; port++) begin : g_home
    assert property (@(posedge clk) disable iff (reset || !reset_seen_q)
      !arrivals[port].valid || ($countones(arrivals[port].home) == 1));
  end
`endif

endmodule

// ============================================================================
// kdir_port_queue.sv
// Port input queue and its registered offer
// ============================================================================

module kdir_port_queue
  import kdir_pkg::*;
  import kdir_top_pkg::*;
#(
  parameter int PORT = 0
) (
  input  logic                              clk,
  input  logic                              reset,
  input  logic                              test_enable,

  // Lookup at the pin register
  input  logic                              write,
  input  logic [LINE_BITS-1:0]              line,
  input  logic [1:0]                        opcode,
  input  logic [CORE_BITS-1:0]              core,
  input  logic [PAIR_BITS-1:0]              pair,
  input  logic [SLICE_BITS-1:0]             spill,
  input  logic [SLICES-1:0]                 home,
  input  logic [ORDER_BITS-1:0]             order,
  input  logic                              held,

  // Dispatch
  input  logic [SLICES-1:0][ORDER_BITS-1:0] serve_order,
  input  logic                              arrival_admitted,
  input  logic                              offer_accepted,
  output arrival_t                          offer,
  output logic                              arrival_left,
  output logic                              offer_left
);

  localparam int DEPTH = PORT_QUEUE_DEPTH;

  typedef struct packed {
    logic [LINE_BITS-1:0]   line;
    logic [1:0]             opcode;
    logic [CORE_BITS-1:0]   core;
    logic [PAIR_BITS-1:0]   pair;
    logic [SLICE_BITS-1:0]  spill;
    logic [SLICES-1:0]      home;
    logic [ORDER_BITS-1:0]  order;
    logic                   held;
  } entry_t;

  // Lowest set bit of a vector, in log depth
  function automatic logic [DEPTH-1:0] first_of(input logic [DEPTH-1:0] value);
    logic [DEPTH-1:0] spread;
    spread = value;
    for (int step = 1; step < DEPTH; step = step * 2) begin
      spread = spread | (spread << step);
    end
    return value & ~(spread << 1);
  endfunction

  // ==========================================================================
  // Entries
  // ==========================================================================

  entry_t [DEPTH-1:0] entries;
  entry_t             written_entry;
  logic   [DEPTH-1:0] valid_q;
  logic   [DEPTH-1:0] write_place;
  logic   [DEPTH-1:0] entry_write;

  assign written_entry.line   = line;
  assign written_entry.opcode = opcode;
  assign written_entry.core   = core;
  assign written_entry.pair   = pair;
  assign written_entry.spill  = spill;
  assign written_entry.home   = home;
  assign written_entry.order  = order;
  assign written_entry.held   = held;

  assign write_place = first_of(~valid_q);
  assign entry_write = write_place & {DEPTH{write}};

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic   entry_clk;
    entry_t entry_q;

    kdir_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_write[entry]),
      .reset       (reset),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= written_entry;
    end

    assign entries[entry] = entry_q;
  end

  // ==========================================================================
  // Leaving entries
  // ==========================================================================

  // A lookup admitted straight from the pins leaves the queue a cycle later
  logic             written_q;
  logic             admitted_q;
  logic [DEPTH-1:0] written_place_q;
  logic             offer_valid_q;
  logic [DEPTH-1:0] offer_place_q;
  logic [DEPTH-1:0] arrival_clear;
  logic [DEPTH-1:0] offer_clear;

  assign arrival_left  = written_q && admitted_q;
  assign offer_left    = offer_valid_q && offer_accepted;
  assign arrival_clear = written_place_q & {DEPTH{arrival_left}};
  assign offer_clear   = offer_place_q & {DEPTH{offer_left}};

  always_ff @(posedge clk) begin
    if (reset) begin
      valid_q    <= '0;
      written_q  <= 1'b0;
      admitted_q <= 1'b0;
    end else begin
      valid_q    <= (valid_q & ~arrival_clear & ~offer_clear) | entry_write;
      written_q  <= write;
      admitted_q <= arrival_admitted;
    end
  end

  always_ff @(posedge clk) begin
    written_place_q <= write_place;
  end

  // ==========================================================================
  // Offer selection
  // ==========================================================================

  // Both outcomes of the current offer are ranked ahead of the late accept
  logic [DEPTH-1:0] in_order;
  logic [DEPTH-1:0] eligible;
  logic [DEPTH-1:0] eligible_rest;
  logic [DEPTH-1:0] first_kept;
  logic [DEPTH-1:0] first_rest;
  logic [DEPTH-1:0] offer_select;
  logic [DEPTH-1:0] offer_read;
  logic             offer_found;

  always_comb begin
    for (int entry = 0; entry < DEPTH; entry++) begin
      logic [SLICES-1:0]     entry_home;
      logic [ORDER_BITS-1:0] serving;
      entry_home = entries[entry].home;
      serving    = '0;
      for (int slice = 0; slice < SLICES; slice++) begin
        serving = serving | (serve_order[slice] & {ORDER_BITS{entry_home[slice]}});
      end
      in_order[entry] = (entries[entry].order == serving);
    end
  end

  assign eligible      = valid_q & ~arrival_clear & in_order;
  assign eligible_rest = eligible & ~offer_place_q;
  assign first_kept    = first_of(eligible);
  assign first_rest    = first_of(eligible_rest);
  assign offer_select  = offer_left ? first_rest : first_kept;
  assign offer_found   = offer_left ? (eligible_rest != '0) : (eligible != '0);

  // With nothing eligible the offer register reads place 0
  assign offer_read = {offer_select[DEPTH-1:1], offer_select[0] | !offer_found};

  entry_t                offer_entry;
  entry_t                offer_q;

  always_comb begin
    offer_entry = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      offer_entry = offer_entry | (entries[entry] & {$bits(entry_t){offer_read[entry]}});
    end
  end

  always_ff @(posedge clk) begin
    if (reset)
      offer_valid_q <= 1'b0;
    else
      offer_valid_q <= offer_found;
  end

  always_ff @(posedge clk) begin
    offer_place_q <= offer_read;
    offer_q       <= offer_entry;
  end

  assign offer.valid         = offer_valid_q;
  assign offer.lookup.line   = offer_q.line;
  assign offer.lookup.opcode = offer_q.opcode;
  assign offer.lookup.core   = offer_q.core;
  assign offer.lookup.ticket = {1'b0, 2'(PORT), offer_q.pair, 1'b0};
  assign offer.lookup.spill  = offer_q.spill;
  assign offer.home          = offer_q.home;
  assign offer.order         = offer_q.order;
  assign offer.held          = offer_q.held;

  // ==========================================================================
  // Assertions
  // ==========================================================================

`ifndef SYNTHESIS
  // verilator lint_off PROCASSINIT
  logic reset_seen_q = 1'b0;
  // verilator lint_on PROCASSINIT

  always_ff @(posedge clk) begin
    if (reset)
      reset_seen_q <= 1'b1;
  end

  assert property (@(posedge clk) disable iff (reset || !reset_seen_q) !write || (write_place != '0));
`endif

endmodule

// ============================================================================
// kdir_slice_lru_array.sv
// Pseudo-LRU state of 256 sets in flops
// ============================================================================

module kdir_slice_lru_array
  import kdir_pkg::*;
#(
  parameter int WIDTH      = 5,
  parameter int GROUP_BITS = 4
) (
  input  logic                clk,
  input  logic                test_enable,
  input  logic [SET_BITS-1:0] read_set,
  output logic [WIDTH-1:0]    read_bits,
  input  logic                write_enable,
  input  logic [SET_BITS-1:0] write_set,
  input  logic [WIDTH-1:0]    write_bits
);

  localparam int GROUP_SETS = 1 << GROUP_BITS;
  localparam int GROUPS     = SETS / GROUP_SETS;

  logic [WIDTH-1:0] bits_q [SETS];

  // One clock gate for each group of sets
  for (genvar group = 0; group < GROUPS; group++) begin : g_group
    logic group_write;
    logic group_clk;

    assign group_write = write_enable & (write_set[SET_BITS-1:GROUP_BITS] == group);

    kdir_clock_gate u_gate (
      .clk         (clk),
      .enable      (group_write),
      .reset       (1'b0),
      .test_enable (test_enable),
      .gated_clk   (group_clk)
    );

    for (genvar member = 0; member < GROUP_SETS; member++) begin : g_set
      logic [WIDTH-1:0] set_bits;

      always_ff @(posedge group_clk) begin
        if (group_write && (write_set[GROUP_BITS-1:0] == member))
          set_bits <= write_bits;
      end

      assign bits_q[group*GROUP_SETS+member] = set_bits;
    end
  end

  assign read_bits = bits_q[read_set];

endmodule

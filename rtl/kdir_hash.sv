// ============================================================================
// kdir_hash.sv
// Home and spill slice of a line address
// ============================================================================

module kdir_hash
  import kdir_pkg::*;
(
  input  logic [LINE_BITS-1:0]        line,
  input  logic [2:0][LINE_BITS-1:0]   home_masks,
  input  logic [2:0][LINE_BITS-1:0]   spill_masks,
  output logic [SLICE_BITS-1:0]       home,
  output logic [SLICE_BITS-1:0]       spill
);

  logic [2:0] offset;

  always_comb begin
    for (int bit_index = 0; bit_index < 3; bit_index++) begin
      home[bit_index]   = ^(line & home_masks[bit_index]);
      offset[bit_index] = ^(line & spill_masks[bit_index]);
    end
  end

  // An offset of zero is taken as one, so the spill slice is never the home
  assign spill = home ^ ((offset == 3'd0) ? 3'd1 : offset);

endmodule

// ============================================================================
// kdir_slice_ecc_encode.sv
// SEC-DED encoder for one directory entry
// ============================================================================

module kdir_slice_ecc_encode
  import kdir_slice_pkg::*;
(
  input  logic [DATA_BITS-1:0] data,
  output logic [63:0]          word
);

  logic [HAMMING_BITS-1:0] hamming;
  logic                    parity;

  for (genvar check = 0; check < HAMMING_BITS; check++) begin : g_check
    localparam logic [DATA_BITS-1:0] MASK = check_mask(check);
    assign hamming[check] = ^(data & MASK);
  end

  assign parity = (^data) ^ (^hamming);
  assign word   = {parity, hamming, data};

endmodule

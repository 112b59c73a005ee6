// ============================================================================
// kdir_slice_ecc_check.sv
// SEC-DED syndrome, correction and error flags
// ============================================================================

module kdir_slice_ecc_check
  import kdir_slice_pkg::*;
(
  input  logic [63:0]          word,
  output logic [DATA_BITS-1:0] flip,
  output logic                 single_error,
  output logic                 double_error
);

  logic [HAMMING_BITS-1:0] syndrome;
  logic                    parity_error;

  for (genvar check = 0; check < HAMMING_BITS; check++) begin : g_syndrome
    localparam logic [DATA_BITS-1:0] MASK = check_mask(check);
    assign syndrome[check] = word[DATA_BITS+check] ^ (^(word[DATA_BITS-1:0] & MASK));
  end

  assign parity_error = ^word;

  for (genvar index = 0; index < DATA_BITS; index++) begin : g_flip
    localparam logic [HAMMING_BITS-1:0] COLUMN = column(index);
    assign flip[index] = parity_error & (syndrome == COLUMN);
  end

  // An odd error count with any syndrome is taken as one error, which may lie
  // in a check bit and then leaves the data unchanged.
  assign single_error = parity_error;
  assign double_error = ~parity_error & (|syndrome);

endmodule

// ============================================================================
// kdir_slice_entry_check.sv
// Correction, tag compare and state of one way
// ============================================================================

module kdir_slice_entry_check
  import kdir_pkg::*;
  import kdir_slice_pkg::*;
(
  input  logic [63:0]          word,
  input  logic [TAG_BITS-1:0]  line_tag,
  input  logic                 enabled,
  output logic [DATA_BITS-1:0] data,
  output logic                 hit,
  output logic                 usable,
  output logic                 free,
  output logic                 occupied,
  output logic                 single_error,
  output logic                 double_error
);

  logic [DATA_BITS-1:0] flip;
  logic                 code_single;
  logic                 code_double;
  logic [1:0]           state;
  logic [TAG_BITS-1:0]  tag_difference;
  logic                 tag_equal;

  kdir_slice_ecc_check u_check (
    .word         (word),
    .flip         (flip),
    .single_error (code_single),
    .double_error (code_double)
  );

  assign data  = word[DATA_BITS-1:0] ^ flip;
  assign state = data[TAG_BITS+1:TAG_BITS];

  // The raw tag is compared at once and the correction folded in at the end,
  // so the compare runs beside the syndrome decode.
  assign tag_difference = word[TAG_BITS-1:0] ^ line_tag;
  assign tag_equal      = ~|(tag_difference ^ flip[TAG_BITS-1:0]);

  assign usable       = enabled & ~code_double;
  assign free         = usable & (state == STATE_INVALID);
  assign occupied     = usable & ((state == STATE_SHARED) | (state == STATE_OWNED));
  assign hit          = occupied & tag_equal;
  assign single_error = enabled & code_single;
  assign double_error = enabled & code_double;

endmodule

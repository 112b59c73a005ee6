// ============================================================================
// kdir_slice_errors.sv
// Error counters and first uncorrectable error
// ============================================================================

module kdir_slice_errors
  import kdir_pkg::*;
#(
  parameter int WAYS = 6
) (
  input  logic                  clk,
  input  logic                  core_reset,

  // Home engine report
  input  logic                  home_valid,
  input  logic [SET_BITS-1:0]   home_set,
  input  logic [WAYS-1:0]       home_single,
  input  logic [WAYS-1:0]       home_double,

  // Spill engine report
  input  logic                  spill_valid,
  input  logic [SET_BITS-1:0]   spill_set,
  input  logic [SPILL_WAYS-1:0] spill_single,
  input  logic [SPILL_WAYS-1:0] spill_double,

  // Counters and first error
  output logic [15:0]           corrected_count,
  output logic [15:0]           fatal_count,
  output logic                  fatal_valid,
  output logic                  fatal_engine,
  output logic [2:0]            fatal_way,
  output logic [SET_BITS-1:0]   fatal_set
);

  localparam int SUM_BITS = 4;

  logic [WAYS-1:0]       home_corrected;
  logic [WAYS-1:0]       home_fatal;
  logic [SPILL_WAYS-1:0] spill_corrected;
  logic [SPILL_WAYS-1:0] spill_fatal;
  logic [SUM_BITS-1:0]   corrected_events;
  logic [SUM_BITS-1:0]   fatal_events;
  logic [16:0]           corrected_sum;
  logic [16:0]           fatal_sum;

  assign home_corrected  = home_valid ? home_single : '0;
  assign home_fatal      = home_valid ? home_double : '0;
  assign spill_corrected = spill_valid ? spill_single : '0;
  assign spill_fatal     = spill_valid ? spill_double : '0;

  // Entries with errors in this cycle
  always_comb begin
    corrected_events = '0;
    fatal_events     = '0;
    for (int way = 0; way < WAYS; way++) begin
      corrected_events = corrected_events + SUM_BITS'(home_corrected[way]);
      fatal_events     = fatal_events + SUM_BITS'(home_fatal[way]);
    end
    for (int way = 0; way < SPILL_WAYS; way++) begin
      corrected_events = corrected_events + SUM_BITS'(spill_corrected[way]);
      fatal_events     = fatal_events + SUM_BITS'(spill_fatal[way]);
    end
  end

  assign corrected_sum = {1'b0, corrected_count} + 17'(corrected_events);
  assign fatal_sum     = {1'b0, fatal_count} + 17'(fatal_events);

  // Saturating counters
  always_ff @(posedge clk) begin
    if (core_reset) begin
      corrected_count <= '0;
      fatal_count     <= '0;
    end else begin
      corrected_count <= corrected_sum[16] ? 16'hffff : corrected_sum[15:0];
      fatal_count     <= fatal_sum[16] ? 16'hffff : fatal_sum[15:0];
    end
  end

  // First uncorrectable error, home engine first, then the lowest way
  logic [2:0] home_index;
  logic [2:0] spill_index;

  always_comb begin
    home_index = '0;
    for (int way = WAYS - 1; way >= 0; way--) begin
      if (home_fatal[way])
        home_index = 3'(way);
    end
  end

  assign spill_index = spill_fatal[0] ? 3'd0 : 3'd1;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      fatal_valid  <= 1'b0;
      fatal_engine <= 1'b0;
      fatal_way    <= '0;
      fatal_set    <= '0;
    end else if (!fatal_valid && (|home_fatal)) begin
      fatal_valid  <= 1'b1;
      fatal_engine <= 1'b0;
      fatal_way    <= home_index;
      fatal_set    <= home_set;
    end else if (!fatal_valid && (|spill_fatal)) begin
      fatal_valid  <= 1'b1;
      fatal_engine <= 1'b1;
      fatal_way    <= spill_index;
      fatal_set    <= spill_set;
    end
  end

endmodule

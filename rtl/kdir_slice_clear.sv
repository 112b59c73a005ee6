// ============================================================================
// kdir_slice_clear.sv
// Memory clear after core reset and ready flag
// ============================================================================

module kdir_slice_clear
  import kdir_pkg::*;
(
  input  logic                clk,
  input  logic                core_reset,
  input  logic                core_loaded,
  output logic                clear_active,
  output logic                clear_pending,
  output logic [SET_BITS-1:0] clear_set,
  output logic                slice_ready
);

  logic clear_running;
  logic clear_done;

  // The clear starts in the first cycle after reset, with set 0
  always_ff @(posedge clk) begin
    if (core_reset) begin
      clear_running <= 1'b1;
      clear_done    <= 1'b0;
      clear_set     <= '0;
    end else if (clear_running) begin
      clear_set <= clear_set + 1'b1;
      if (clear_set == SET_BITS'(SETS - 1)) begin
        clear_running <= 1'b0;
        clear_done    <= 1'b1;
      end
    end
  end

  assign clear_active  = clear_running & ~core_reset;
  assign clear_pending = clear_running;

  always_ff @(posedge clk) begin
    if (core_reset)
      slice_ready <= 1'b0;
    else
      slice_ready <= clear_done & core_loaded;
  end

endmodule

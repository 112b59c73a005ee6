// ============================================================================
// kdir_mask_core.sv
// Core-domain copies of the hash masks
// ============================================================================

module kdir_mask_core
  import kdir_pkg::*;
(
  input  logic                          clk,
  input  logic                          core_reset,

  // Mask transfer, core side
  input  logic                          ring_loaded,
  input  logic                          push_request,
  input  logic [5:0][LINE_BITS-1:0]     push_masks,
  output logic                          core_loaded,
  output logic                          push_acknowledge,
  output logic                          pull_request,
  output logic [5:0][LINE_BITS-1:0]     pull_masks,
  input  logic                          pull_acknowledge,

  output logic [2:0][LINE_BITS-1:0]     home_masks,
  output logic [2:0][LINE_BITS-1:0]     spill_masks
);

  localparam logic [6*LINE_BITS-1:0] MASK_RESET = {
    31'h4444_4444,
    31'h2222_2222,
    31'h1111_1111,
    31'h2492_4924,
    31'h1249_2492,
    31'h4924_9249
  };

  // ==========================================================================
  // Crossing synchronisers
  // ==========================================================================

  logic ring_loaded_sync;
  logic push_request_sync;
  logic pull_acknowledge_sync;

  kdir_sync #(.WIDTH (1)) u_sync_loaded (
    .clk      (clk),
    .data_in  (ring_loaded),
    .data_out (ring_loaded_sync)
  );

  kdir_sync #(.WIDTH (1)) u_sync_push_request (
    .clk      (clk),
    .data_in  (push_request),
    .data_out (push_request_sync)
  );

  kdir_sync #(.WIDTH (1)) u_sync_pull_acknowledge (
    .clk      (clk),
    .data_in  (pull_acknowledge),
    .data_out (pull_acknowledge_sync)
  );

  // ==========================================================================
  // Copies and handshakes
  // ==========================================================================

  logic [5:0][LINE_BITS-1:0] masks_q;
  logic                      loaded_q;
  logic                      push_acknowledge_q;
  logic                      pull_request_q;
  logic                      take_push;

  // The ring's push data has been stable since before its request rose
  assign take_push = push_request_sync && !push_acknowledge_q;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      masks_q            <= MASK_RESET;
      loaded_q           <= 1'b0;
      push_acknowledge_q <= 1'b0;
      pull_request_q     <= 1'b0;
    end else begin
      if (take_push) begin
        masks_q            <= push_masks;
        loaded_q           <= 1'b1;
        push_acknowledge_q <= 1'b1;
      end else if (!push_request_sync) begin
        push_acknowledge_q <= 1'b0;
      end

      if (!loaded_q && !ring_loaded_sync && !push_request_sync)
        loaded_q <= 1'b1;

      if (loaded_q && !ring_loaded_sync && !pull_request_q && !pull_acknowledge_sync)
        pull_request_q <= 1'b1;
      else if (pull_request_q && pull_acknowledge_sync)
        pull_request_q <= 1'b0;
    end
  end

  assign core_loaded      = loaded_q;
  assign push_acknowledge = push_acknowledge_q;
  assign pull_request     = pull_request_q;
  assign pull_masks       = masks_q;
  assign home_masks       = masks_q[2:0];
  assign spill_masks      = masks_q[5:3];

endmodule

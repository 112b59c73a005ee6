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
  input  logic                          push_request,
  input  logic [5:0][LINE_BITS-1:0]     push_masks,
  input  logic                          push_epoch,
  output logic                          core_loaded,
  output logic                          core_epoch,
  output logic                          push_acknowledge,
  input  logic                          pull_request,
  output logic [5:0][LINE_BITS-1:0]     pull_masks,
  output logic                          pull_acknowledge,

  output logic [2:0][LINE_BITS-1:0]     home_masks,
  output logic [2:0][LINE_BITS-1:0]     spill_masks
);

  // ==========================================================================
  // Crossing synchronisers
  // ==========================================================================

  logic push_request_sync;
  logic pull_request_sync;

  kdir_sync #(.WIDTH (1)) u_sync_push_request (
    .clk      (clk),
    .data_in  (push_request),
    .data_out (push_request_sync)
  );

  kdir_sync #(.WIDTH (1)) u_sync_pull_request (
    .clk      (clk),
    .data_in  (pull_request),
    .data_out (pull_request_sync)
  );

  // ==========================================================================
  // Copies and handshakes
  // ==========================================================================

  logic [5:0][LINE_BITS-1:0] masks_q;
  logic                      loaded_q;
  logic                      push_acknowledge_q;
  logic                      pull_acknowledge_q;
  logic                      take_push;

  // The ring's push data has been stable since before its request rose
  assign take_push = !core_reset && push_request_sync && !push_acknowledge_q;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      loaded_q           <= 1'b0;
      push_acknowledge_q <= 1'b0;
      pull_acknowledge_q <= 1'b0;
    end else begin
      if (take_push) begin
        loaded_q           <= 1'b1;
        push_acknowledge_q <= 1'b1;
      end else if (!push_request_sync) begin
        push_acknowledge_q <= 1'b0;
      end

      // A pull is answered whether or not this side has been loaded since its
      // own reset, because the copies below keep their data through it.
      pull_acknowledge_q <= pull_request_sync;
    end
  end

  // No reset: a core reset keeps the copies, and only a push writes them.
  // The epoch tells the ring side whether the copies were written after its
  // last release with the reset values.
  logic epoch_q;

  always_ff @(posedge clk) begin
    if (take_push) begin
      masks_q <= push_masks;
      epoch_q <= push_epoch;
    end
  end

  assign core_epoch = epoch_q;

  assign core_loaded      = loaded_q;
  assign push_acknowledge = push_acknowledge_q;
  assign pull_acknowledge = pull_acknowledge_q;
  assign pull_masks       = masks_q;
  assign home_masks       = masks_q[2:0];
  assign spill_masks      = masks_q[5:3];

endmodule

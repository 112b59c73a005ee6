// ============================================================================
// kdir_ring_node.sv
// Register ring node 0: hash masks and status
// ============================================================================

module kdir_ring_node
  import kdir_pkg::*;
(
  input  logic                          ring_clk,
  input  logic                          ring_reset,

  input  logic                          ring_in_valid,
  input  logic [RING_FLIT_BITS-1:0]     ring_in_flit,
  output logic                          ring_out_valid,
  output logic [RING_FLIT_BITS-1:0]     ring_out_flit,

  // Status from the core domain
  input  logic                          core_ready,
  input  logic                          core_fatal,

  // Mask transfer, ring side
  output logic                          ring_loaded,
  output logic                          push_request,
  output logic [5:0][LINE_BITS-1:0]     push_masks,
  input  logic                          core_loaded,
  input  logic                          push_acknowledge,
  input  logic                          pull_request,
  input  logic [5:0][LINE_BITS-1:0]     pull_masks,
  output logic                          pull_acknowledge
);

  // ==========================================================================
  // Reset values
  // ==========================================================================

  localparam logic [6*LINE_BITS-1:0] MASK_RESET = {
    31'h4444_4444,
    31'h2222_2222,
    31'h1111_1111,
    31'h2492_4924,
    31'h1249_2492,
    31'h4924_9249
  };

  localparam int STATUS_REGISTER = 6;

  // ==========================================================================
  // Crossing synchronisers
  // ==========================================================================

  logic core_loaded_sync;
  logic push_acknowledge_sync;
  logic pull_request_sync;
  logic [1:0] status_sync;

  kdir_sync #(.WIDTH (1)) u_sync_loaded (
    .clk      (ring_clk),
    .data_in  (core_loaded),
    .data_out (core_loaded_sync)
  );

  kdir_sync #(.WIDTH (1)) u_sync_push_acknowledge (
    .clk      (ring_clk),
    .data_in  (push_acknowledge),
    .data_out (push_acknowledge_sync)
  );

  kdir_sync #(.WIDTH (1)) u_sync_pull_request (
    .clk      (ring_clk),
    .data_in  (pull_request),
    .data_out (pull_request_sync)
  );

  // Status bits are independent levels
  kdir_sync #(.WIDTH (2)) u_sync_status (
    .clk      (ring_clk),
    .data_in  ({core_fatal, core_ready}),
    .data_out (status_sync)
  );

  // ==========================================================================
  // Flit decode
  // ==========================================================================

  logic [LINE_BITS-1:0]                  flit_data;
  logic [6:0]                            flit_register;
  logic [3:0]                            flit_node;
  logic                                  flit_write;
  logic                                  addressed;
  logic [5:0]                            mask_write;

  assign flit_data     = ring_in_flit[RING_DATA_LSB +: LINE_BITS];
  assign flit_register = ring_in_flit[RING_REGISTER_LSB +: 7];
  assign flit_node     = ring_in_flit[RING_NODE_LSB +: 4];
  assign flit_write    = ring_in_flit[RING_WRITE_BIT];
  assign addressed     = ring_in_valid && (flit_node == 4'd0);

  always_comb begin
    for (int index = 0; index < 6; index++) begin
      mask_write[index] = addressed && flit_write && (flit_register == 7'(index));
    end
  end

  // ==========================================================================
  // Mask registers and transfer to the core
  // ==========================================================================

  logic [5:0][LINE_BITS-1:0] masks_q;
  logic                      loaded_q;
  logic                      dirty_q;
  logic                      push_request_q;
  logic [5:0][LINE_BITS-1:0] push_masks_q;
  logic                      pull_acknowledge_q;
  logic                      start_push;
  logic                      take_pull;
  logic                      take_reset;

  // A side that leaves reset takes the other side's copy, or the reset
  // values when the other side is waiting too.
  assign take_pull  = pull_request_sync && !pull_acknowledge_q && !loaded_q;
  assign take_reset = !loaded_q && !core_loaded_sync && !pull_request_sync;
  assign start_push = loaded_q && !push_request_q && !push_acknowledge_sync && (dirty_q || !core_loaded_sync);

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      masks_q            <= MASK_RESET;
      loaded_q           <= 1'b0;
      dirty_q            <= 1'b0;
      push_request_q     <= 1'b0;
      pull_acknowledge_q <= 1'b0;
    end else begin
      if (take_pull) begin
        masks_q  <= pull_masks;
        loaded_q <= 1'b1;
      end else if (take_reset) begin
        loaded_q <= 1'b1;
      end

      if (pull_request_sync && !pull_acknowledge_q)
        pull_acknowledge_q <= 1'b1;
      else if (!pull_request_sync)
        pull_acknowledge_q <= 1'b0;

      if (start_push) begin
        push_request_q <= 1'b1;
        dirty_q        <= 1'b0;
      end else if (push_request_q && push_acknowledge_sync) begin
        push_request_q <= 1'b0;
      end

      // A write wins over a transfer in the same cycle
      for (int index = 0; index < 6; index++) begin
        if (mask_write[index]) begin
          masks_q[index] <= flit_data;
          loaded_q       <= 1'b1;
          dirty_q        <= 1'b1;
        end
      end
    end
  end

  // Held stable from the start of a push until it is acknowledged
  always_ff @(posedge ring_clk) begin
    if (start_push)
      push_masks_q <= masks_q;
  end

  assign ring_loaded      = loaded_q;
  assign push_request     = push_request_q;
  assign push_masks       = push_masks_q;
  assign pull_acknowledge = pull_acknowledge_q;

  // ==========================================================================
  // Node register
  // ==========================================================================

  logic [31:0]               read_data;
  logic                      out_valid_q;
  logic [RING_FLIT_BITS-1:0] out_flit_q;
  logic [RING_FLIT_BITS-1:0] next_flit;

  always_comb begin
    read_data = 32'd0;
    if (flit_register < 7'd6)
      read_data = {1'b0, masks_q[flit_register[2:0]]};
    else if (flit_register == 7'(STATUS_REGISTER))
      read_data = {30'd0, status_sync};
  end

  always_comb begin
    next_flit = ring_in_flit;
    if (addressed && !flit_write)
      next_flit[RING_DATA_LSB +: 32] = read_data;
  end

  always_ff @(posedge ring_clk) begin
    if (ring_reset)
      out_valid_q <= 1'b0;
    else
      out_valid_q <= ring_in_valid;
  end

  always_ff @(posedge ring_clk) begin
    out_flit_q <= next_flit;
  end

  assign ring_out_valid = out_valid_q;
  assign ring_out_flit  = out_flit_q;

endmodule

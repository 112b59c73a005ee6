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

  // Reload decision for the slices
  output logic [SLICES-1:0]             slice_reload,

  // Mask transfer, ring side
  output logic                          push_request,
  output logic [5:0][LINE_BITS-1:0]     push_masks,
  output logic                          push_epoch,
  input  logic                          core_loaded,
  input  logic                          core_epoch,
  input  logic                          push_acknowledge,
  output logic                          pull_request,
  input  logic [5:0][LINE_BITS-1:0]     pull_masks,
  input  logic                          pull_acknowledge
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
  logic core_epoch_sync;
  logic push_acknowledge_sync;
  logic pull_acknowledge_sync;
  logic [1:0] status_sync;

  kdir_sync #(.WIDTH (1)) u_sync_loaded (
    .clk      (ring_clk),
    .data_in  (core_loaded),
    .data_out (core_loaded_sync)
  );

  kdir_sync #(.WIDTH (1)) u_sync_epoch (
    .clk      (ring_clk),
    .data_in  (core_epoch),
    .data_out (core_epoch_sync)
  );

  kdir_sync #(.WIDTH (1)) u_sync_push_acknowledge (
    .clk      (ring_clk),
    .data_in  (push_acknowledge),
    .data_out (push_acknowledge_sync)
  );

  kdir_sync #(.WIDTH (1)) u_sync_pull_acknowledge (
    .clk      (ring_clk),
    .data_in  (pull_acknowledge),
    .data_out (pull_acknowledge_sync)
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
  // Reload decision
  // ==========================================================================

  // One decision per ring reset for the whole block: reload from the core
  // copies if the core was ready when the reset was released, else take the
  // reset values. Each destination has its own register, loaded in every
  // cycle of the reset, so all nodes leave reset holding the same value.
  (* keep *)
  logic [SLICES:0] reload_q;

  always_ff @(posedge ring_clk) begin
    if (ring_reset)
      reload_q <= {(SLICES + 1){status_sync[0]}};
  end

  assign slice_reload = reload_q[SLICES-1:0];

  // ==========================================================================
  // Mask registers and transfers
  // ==========================================================================

  logic [5:0][LINE_BITS-1:0] masks_q;
  logic [5:0]                written_q;
  logic                      loaded_q;
  logic                      dirty_q;
  logic                      push_request_q;
  logic [5:0][LINE_BITS-1:0] push_masks_q;
  logic                      pull_request_q;
  logic                      push_epoch_q;
  logic                      epoch_q;
  logic                      core_epoch_seen_q;
  logic                      reload;
  logic                      start_pull;
  logic                      take_pull;
  logic                      start_push;

  // Each release with the reset values moves the ring side to an epoch that
  // differs from the core copies', and every push carries it into them. Copies
  // whose epoch differs at the next release have taken no push since those
  // reset values, so that release keeps the reset values instead of
  // reloading. The core epoch is sampled through the whole ring reset, when
  // no push can change it, and epoch_q has no reset because it must outlast
  // the ring reset.
  always_ff @(posedge ring_clk) begin
    if (ring_reset)
      core_epoch_seen_q <= core_epoch_sync;
  end

  assign reload     = reload_q[SLICES] && (core_epoch_seen_q == epoch_q);
  assign start_pull = !loaded_q && reload && !pull_request_q && !pull_acknowledge_sync;
  assign take_pull  = pull_request_q && pull_acknowledge_sync;
  assign start_push = loaded_q && !push_request_q && !push_acknowledge_sync && (dirty_q || !core_loaded_sync);

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      masks_q        <= MASK_RESET;
      written_q      <= '0;
      loaded_q       <= 1'b0;
      dirty_q        <= 1'b0;
      push_request_q <= 1'b0;
      pull_request_q <= 1'b0;
    end else begin
      // Reset values, which the core must take as well
      if (!loaded_q && !reload) begin
        loaded_q <= 1'b1;
        dirty_q  <= 1'b1;
      end

      // Reload from the core copies. A mask written since the reset keeps
      // its written value.
      if (start_pull) begin
        pull_request_q <= 1'b1;
      end else if (take_pull) begin
        pull_request_q <= 1'b0;
        loaded_q       <= 1'b1;
        for (int index = 0; index < 6; index++) begin
          if (!written_q[index])
            masks_q[index] <= pull_masks[index];
        end
      end

      if (start_push) begin
        push_request_q <= 1'b1;
        dirty_q        <= 1'b0;
      end else if (push_request_q && push_acknowledge_sync) begin
        push_request_q <= 1'b0;
      end

      // A write wins over a transfer in the same cycle
      for (int index = 0; index < 6; index++) begin
        if (mask_write[index]) begin
          masks_q[index]   <= flit_data;
          written_q[index] <= 1'b1;
          dirty_q          <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_reset && !loaded_q && !reload)
      epoch_q <= ~core_epoch_seen_q;
  end

  // Held stable from the start of a push until it is acknowledged
  always_ff @(posedge ring_clk) begin
    if (start_push) begin
      push_masks_q <= masks_q;
      push_epoch_q <= epoch_q;
    end
  end

  assign push_request = push_request_q;
  assign push_masks   = push_masks_q;
  assign push_epoch   = push_epoch_q;
  assign pull_request = pull_request_q;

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

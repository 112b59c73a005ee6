// ============================================================================
// kdir_slice_core_config.sv
// Core-domain configuration copies and snapshot capture
// ============================================================================

module kdir_slice_core_config
  import kdir_pkg::*;
  import kdir_slice_pkg::*;
(
  input  logic              clk,
  input  logic              core_reset,
  input  logic              test_enable,

  // From the ring domain
  input  logic              ring_reset,
  input  logic              push_request,
  input  push_payload_t     push_payload,
  output logic              push_acknowledge,
  input  logic              snapshot_request,
  output logic              snapshot_acknowledge,
  output snapshot_payload_t snapshot_payload,

  // Values captured for the ring
  input  logic [15:0]       corrected_count,
  input  logic [15:0]       fatal_count,
  input  logic              fatal_valid,
  input  logic              fatal_engine,
  input  logic [2:0]        fatal_way,
  input  logic [7:0]        fatal_set,

  // Core copies
  output logic [9:0]        way_disable,
  output logic [63:0]       inject_mask,
  output logic [1:0]        inject_armed,
  input  logic [1:0]        inject_used,
  output logic              core_loaded,
  output logic              core_epoch
);

  // ==========================================================================
  // Synchronisers and handshake reset
  // ==========================================================================

  logic ring_reset_core;
  logic push_request_core;
  logic snapshot_request_core;
  logic handshake_reset;

  kdir_sync #(
    .WIDTH (3)
  ) u_sync (
    .clk      (clk),
    .data_in  ({ring_reset, push_request, snapshot_request}),
    .data_out ({ring_reset_core, push_request_core, snapshot_request_core})
  );

  // Either reset returns both halves of each handshake to idle
  assign handshake_reset = core_reset | ring_reset_core;

  // ==========================================================================
  // Configuration push
  // ==========================================================================

  logic push_arrived;

  assign push_arrived = ~handshake_reset & (push_request_core != push_acknowledge);

  always_ff @(posedge clk) begin
    if (handshake_reset)
      push_acknowledge <= 1'b0;
    else if (push_arrived)
      push_acknowledge <= push_request_core;
  end

  // ==========================================================================
  // Core copies
  // ==========================================================================

  logic       config_clk;
  logic       config_load;

  assign config_load = push_arrived & push_payload.ring_loaded;

  kdir_clock_gate u_config_gate (
    .clk         (clk),
    .enable      (config_load),
    .reset       (1'b0),
    .test_enable (test_enable),
    .gated_clk   (config_clk)
  );

  // No reset: a core reset keeps the copies, and only a push from a loaded
  // ring side writes them, so the snapshot that reloads the ring side reads
  // registers that no reset changes. The epoch tells the ring side whether
  // the copies were written after its last release with the reset values.
  always_ff @(posedge config_clk) begin
    if (config_load) begin
      way_disable <= push_payload.way_disable;
      inject_mask <= push_payload.inject_mask;
      core_epoch  <= push_payload.epoch;
    end
  end

  // core_loaded waits for a push from a loaded ring side, push_seen for any push
  logic push_seen;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      core_loaded <= 1'b0;
      push_seen   <= 1'b0;
    end else begin
      if (config_load)
        core_loaded <= 1'b1;
      if (push_arrived)
        push_seen <= 1'b1;
    end
  end

  // Each ring write that arms an engine counts up its arm count. The engine is
  // armed while that count differs from the count at its last use, and a use
  // consumes every count seen. A push after a ring reset, or the first push
  // after a core reset, realigns both.
  logic [1:0][3:0] done_count;

  for (genvar engine = 0; engine < 2; engine++) begin : g_arm
    logic [3:0] arm_count_q;
    logic [3:0] done_count_q;

    always_ff @(posedge clk) begin
      if (core_reset) begin
        arm_count_q  <= '0;
        done_count_q <= '0;
      end else begin
        if (push_arrived)
          arm_count_q <= push_payload.arm_count[engine];
        if (push_arrived && push_payload.resync)
          done_count_q <= '0;
        else if (push_arrived && !push_seen)
          done_count_q <= push_payload.arm_count[engine];
        else if (inject_used[engine])
          done_count_q <= arm_count_q;
      end
    end

    assign done_count[engine]   = done_count_q;
    assign inject_armed[engine] = (arm_count_q != done_count_q);
  end

  // ==========================================================================
  // Snapshot capture
  // ==========================================================================

  logic snapshot_arrived;
  logic snapshot_clk;

  assign snapshot_arrived = ~handshake_reset & (snapshot_request_core != snapshot_acknowledge);

  always_ff @(posedge clk) begin
    if (handshake_reset)
      snapshot_acknowledge <= 1'b0;
    else if (snapshot_arrived)
      snapshot_acknowledge <= snapshot_request_core;
  end

  kdir_clock_gate u_snapshot_gate (
    .clk         (clk),
    .enable      (snapshot_arrived),
    .reset       (1'b0),
    .test_enable (test_enable),
    .gated_clk   (snapshot_clk)
  );

  // Holding register: loads only on capture and has no reset, so a core reset
  // cannot change it under a ring read.
  always_ff @(posedge snapshot_clk) begin
    if (snapshot_arrived) begin
      snapshot_payload.done_count      <= done_count;
      snapshot_payload.way_disable     <= way_disable;
      snapshot_payload.fatal_valid     <= fatal_valid;
      snapshot_payload.fatal_engine    <= fatal_engine;
      snapshot_payload.fatal_way       <= fatal_way;
      snapshot_payload.fatal_set       <= fatal_set;
      snapshot_payload.fatal_count     <= fatal_count;
      snapshot_payload.corrected_count <= corrected_count;
    end
  end

endmodule

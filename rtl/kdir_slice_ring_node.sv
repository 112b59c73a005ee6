// ============================================================================
// kdir_slice_ring_node.sv
// Slice register ring node and ring-side registers
// ============================================================================

module kdir_slice_ring_node
  import kdir_pkg::*;
  import kdir_slice_pkg::*;
#(
  parameter int WAYS = 6
) (
  input  logic                      ring_clk,
  input  logic                      ring_reset,
  input  logic                      ring_reload,
  input  logic                      test_enable,
  input  logic [3:0]                ring_node,

  // Ring path
  input  logic                      ring_in_valid,
  input  logic [RING_FLIT_BITS-1:0] ring_in_flit,
  output logic                      ring_out_valid,
  output logic [RING_FLIT_BITS-1:0] ring_out_flit,

  // From and to the core domain
  input  logic                      core_reset,
  output logic                      push_request,
  output push_payload_t             push_payload,
  input  logic                      push_acknowledge,
  output logic                      snapshot_request,
  input  logic                      snapshot_acknowledge,
  input  snapshot_payload_t         snapshot_payload,
  input  logic                      core_epoch
);

  localparam logic [9:0] WAY_DISABLE_MASK = 10'h300 | ((10'd1 << WAYS) - 10'd1);

  localparam logic [6:0] REGISTER_WAY_DISABLE     = 7'd0;
  localparam logic [6:0] REGISTER_CORRECTED_COUNT = 7'd1;
  localparam logic [6:0] REGISTER_FATAL_COUNT     = 7'd2;
  localparam logic [6:0] REGISTER_FIRST_FATAL     = 7'd3;
  localparam logic [6:0] REGISTER_INJECT_LOW      = 7'd4;
  localparam logic [6:0] REGISTER_INJECT_HIGH     = 7'd5;
  localparam logic [6:0] REGISTER_INJECT_CONTROL  = 7'd6;

  localparam logic [1:0] RESYNC_PUSH     = 2'd0;
  localparam logic [1:0] RESYNC_SNAPSHOT = 2'd1;
  localparam logic [1:0] RESYNC_DONE     = 2'd2;

  // ==========================================================================
  // Synchronisers and handshake reset
  // ==========================================================================

  logic       core_reset_ring;
  logic       push_acknowledge_ring;
  logic       snapshot_acknowledge_ring;
  logic       core_epoch_ring;
  logic [1:0] settle_count;
  logic       handshake_reset;

  kdir_sync #(
    .WIDTH (4)
  ) u_sync (
    .clk      (ring_clk),
    .data_in  ({core_reset, push_acknowledge, snapshot_acknowledge, core_epoch}),
    .data_out ({core_reset_ring, push_acknowledge_ring, snapshot_acknowledge_ring, core_epoch_ring})
  );

  // Handshakes stay idle for three cycles after a ring reset, so the core
  // half's return to idle has passed the synchroniser before they restart.
  // A core reset needs no such wait because the core half has been idle for
  // the whole reset.
  always_ff @(posedge ring_clk) begin
    if (ring_reset)
      settle_count <= 2'd3;
    else if (settle_count != 2'd0)
      settle_count <= settle_count - 2'd1;
  end

  assign handshake_reset = ring_reset | core_reset_ring | (settle_count != 2'd0);

  // ==========================================================================
  // Flit decode
  // ==========================================================================

  logic [31:0] flit_data;
  logic [6:0]  flit_register;
  logic [3:0]  flit_node;
  logic        flit_write;
  logic        addressed;
  logic        register_write;
  logic        register_read;

  assign flit_data      = ring_in_flit[RING_DATA_LSB+:32];
  assign flit_register  = ring_in_flit[RING_REGISTER_LSB+:7];
  assign flit_node      = ring_in_flit[RING_NODE_LSB+:4];
  assign flit_write     = ring_in_flit[RING_WRITE_BIT];
  assign addressed      = ring_in_valid & (flit_node == ring_node);
  assign register_write = addressed & flit_write;
  assign register_read  = addressed & ~flit_write;

  // ==========================================================================
  // Snapshot of core values
  // ==========================================================================

  logic              snapshot_waiting;
  logic              snapshot_done;
  logic              snapshot_clk;
  snapshot_payload_t snapshot_q;

  always_ff @(posedge ring_clk) begin
    if (handshake_reset) begin
      snapshot_request <= 1'b0;
      snapshot_waiting <= 1'b0;
    end else if (!snapshot_waiting) begin
      snapshot_request <= ~snapshot_request;
      snapshot_waiting <= 1'b1;
    end else if (snapshot_acknowledge_ring == snapshot_request) begin
      snapshot_waiting <= 1'b0;
    end
  end

  assign snapshot_done = ~handshake_reset & snapshot_waiting & (snapshot_acknowledge_ring == snapshot_request);

  kdir_clock_gate u_snapshot_gate (
    .clk         (ring_clk),
    .enable      (snapshot_done),
    .reset       (1'b0),
    .test_enable (test_enable),
    .gated_clk   (snapshot_clk)
  );

  // No reset: a read during a core reset returns the last completed snapshot
  always_ff @(posedge snapshot_clk) begin
    if (snapshot_done)
      snapshot_q <= snapshot_payload;
  end

  // ==========================================================================
  // Ring-side registers
  // ==========================================================================

  logic [9:0]  way_disable_q;
  logic        ring_loaded;
  logic [63:0] inject_mask_q;
  logic [1:0][3:0] arm_count;
  logic [1:0]  resync_state;
  logic        resync_snapshot_started;
  logic [1:0]  inject_pending;
  logic        write_way_disable;
  logic        write_inject_low;
  logic        write_inject_high;
  logic        write_inject_control;
  logic        push_done;
  logic        mask_clk;

  assign write_way_disable    = register_write & (flit_register == REGISTER_WAY_DISABLE);
  assign write_inject_low     = register_write & (flit_register == REGISTER_INJECT_LOW);
  assign write_inject_high    = register_write & (flit_register == REGISTER_INJECT_HIGH);
  assign write_inject_control = register_write & (flit_register == REGISTER_INJECT_CONTROL);

  // Way disables. After a ring reset they keep the reset value or, as the
  // top decided, reload from the first snapshot taken after the reset, which
  // holds every write that has reached the core copy.
  //
  // Each release with the reset values moves the ring side to an epoch that
  // differs from the core copy's, and every push carries the ring side's
  // epoch into the copy. A copy whose epoch differs at the next release has
  // taken no push since those reset values, so that release keeps the reset
  // value instead of reloading. The core epoch is sampled through the whole
  // ring reset, when no push can change it, and epoch has no reset because
  // it must outlast the ring reset.
  logic epoch;
  logic core_epoch_seen;
  logic reload;

  always_ff @(posedge ring_clk) begin
    if (ring_reset)
      core_epoch_seen <= core_epoch_ring;
  end

  assign reload = ring_reload & (core_epoch_seen == epoch);

  always_ff @(posedge ring_clk) begin
    if (!ring_reset && !ring_loaded && !reload)
      epoch <= ~core_epoch_seen;
  end

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      way_disable_q <= '0;
      ring_loaded   <= 1'b0;
    end else if (write_way_disable) begin
      way_disable_q <= flit_data[9:0] & WAY_DISABLE_MASK;
      ring_loaded   <= 1'b1;
    end else if (!ring_loaded && !reload) begin
      ring_loaded <= 1'b1;
    end else if (!ring_loaded && snapshot_done) begin
      way_disable_q <= snapshot_payload.way_disable & WAY_DISABLE_MASK;
      ring_loaded   <= 1'b1;
    end
  end

  kdir_clock_gate u_mask_gate (
    .clk         (ring_clk),
    .enable      (write_inject_low | write_inject_high),
    .reset       (ring_reset),
    .test_enable (test_enable),
    .gated_clk   (mask_clk)
  );

  always_ff @(posedge mask_clk) begin
    if (ring_reset) begin
      inject_mask_q <= '0;
    end else begin
      if (write_inject_low)
        inject_mask_q[31:0] <= flit_data;
      if (write_inject_high)
        inject_mask_q[63:32] <= flit_data;
    end
  end

  // An engine reads as armed until the core reports a use of its latest arm
  // count. Until the first snapshot after a ring reset the core's count is not
  // known here, and the count restarts from zero.
  for (genvar engine = 0; engine < 2; engine++) begin : g_arm
    assign inject_pending[engine] = (resync_state == RESYNC_DONE) ? (arm_count[engine] != snapshot_q.done_count[engine]) : (arm_count[engine] != 4'd0);

    always_ff @(posedge ring_clk) begin
      if (ring_reset)
        arm_count[engine] <= '0;
      else if (write_inject_control && flit_data[engine])
        arm_count[engine] <= arm_count[engine] + 4'd1;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      resync_state            <= RESYNC_PUSH;
      resync_snapshot_started <= 1'b0;
    end else begin
      case (resync_state)
        RESYNC_PUSH: begin
          if (push_done && push_payload.resync)
            resync_state <= RESYNC_SNAPSHOT;
          resync_snapshot_started <= 1'b0;
        end
        RESYNC_SNAPSHOT: begin
          if (snapshot_done && resync_snapshot_started)
            resync_state <= RESYNC_DONE;
          if (!handshake_reset && !snapshot_waiting)
            resync_snapshot_started <= 1'b1;
        end
        default: begin
          resync_snapshot_started <= 1'b0;
        end
      endcase
    end
  end

  // ==========================================================================
  // Configuration push
  // ==========================================================================

  logic push_waiting;
  logic push_start;
  logic push_clk;

  always_ff @(posedge ring_clk) begin
    if (handshake_reset) begin
      push_request <= 1'b0;
      push_waiting <= 1'b0;
    end else if (!push_waiting) begin
      push_request <= ~push_request;
      push_waiting <= 1'b1;
    end else if (push_acknowledge_ring == push_request) begin
      push_waiting <= 1'b0;
    end
  end

  assign push_start = ~handshake_reset & ~push_waiting;
  assign push_done  = ~handshake_reset & push_waiting & (push_acknowledge_ring == push_request);

  kdir_clock_gate u_push_gate (
    .clk         (ring_clk),
    .enable      (push_start),
    .reset       (1'b0),
    .test_enable (test_enable),
    .gated_clk   (push_clk)
  );

  // Held stable from the request until the next one, while the core samples it
  always_ff @(posedge push_clk) begin
    if (push_start) begin
      push_payload.resync         <= (resync_state == RESYNC_PUSH);
      push_payload.ring_loaded    <= ring_loaded;
      push_payload.epoch          <= epoch;
      push_payload.arm_count      <= arm_count;
      push_payload.inject_mask    <= inject_mask_q;
      push_payload.way_disable    <= way_disable_q;
    end
  end

  // ==========================================================================
  // Flit register
  // ==========================================================================

  logic [31:0] read_data;
  logic [31:0] out_data;
  logic        flit_clk;

  always_comb begin
    case (flit_register)
      REGISTER_WAY_DISABLE:     read_data = {22'd0, way_disable_q};
      REGISTER_CORRECTED_COUNT: read_data = {16'd0, snapshot_q.corrected_count};
      REGISTER_FATAL_COUNT:     read_data = {16'd0, snapshot_q.fatal_count};
      REGISTER_FIRST_FATAL:     read_data = {snapshot_q.fatal_valid, 18'd0, snapshot_q.fatal_engine, 1'b0, snapshot_q.fatal_way, snapshot_q.fatal_set};
      REGISTER_INJECT_LOW:      read_data = inject_mask_q[31:0];
      REGISTER_INJECT_HIGH:     read_data = inject_mask_q[63:32];
      REGISTER_INJECT_CONTROL:  read_data = {30'd0, inject_pending};
      default:                  read_data = '0;
    endcase
  end

  assign out_data = register_read ? read_data : flit_data;

  always_ff @(posedge ring_clk) begin
    if (ring_reset)
      ring_out_valid <= 1'b0;
    else
      ring_out_valid <= ring_in_valid;
  end

  kdir_clock_gate u_flit_gate (
    .clk         (ring_clk),
    .enable      (ring_in_valid),
    .reset       (ring_reset),
    .test_enable (test_enable),
    .gated_clk   (flit_clk)
  );

  always_ff @(posedge flit_clk) begin
    if (ring_reset)
      ring_out_flit <= '0;
    else if (ring_in_valid)
      ring_out_flit <= {ring_in_flit[RING_FLIT_BITS-1:32], out_data};
  end

endmodule

// ============================================================================
// kdir_slice.sv
// Directory slice partition: home and spill engines
// ============================================================================

module kdir_slice
  import kdir_pkg::*;
  import kdir_slice_pkg::*;
#(
  parameter int PRIMARY_WAYS = 6
) (
  // Clocks, resets and test
  input  logic                          clk,
  input  logic                          ring_clk,
  input  logic                          core_reset,
  input  logic                          ring_reset,
  input  logic                          ring_reload,
  input  logic                          scan_en,
  input  logic                          test_mode,
  input  logic [SLICE_SCAN_CHAINS-1:0]  scan_in,
  output logic [SLICE_SCAN_CHAINS-1:0]  scan_out,
  input  logic [3:0]                    ring_node,

  // Home engine operations
  input  logic                          home_valid,
  input  logic [1:0]                    home_command,
  input  logic [LINE_BITS-1:0]          home_line,
  input  logic [1:0]                    home_opcode,
  input  logic [CORE_BITS-1:0]          home_core,
  input  logic [TICKET_BITS-1:0]        home_ticket,
  input  logic [WAY_BITS-1:0]           home_way,
  input  logic [1:0]                    home_fill_state,
  input  logic [SHARER_BITS-1:0]        home_fill_sharers,

  // Home engine results
  output logic                          home_result_valid,
  output logic [1:0]                    home_result_kind,
  output logic [TICKET_BITS-1:0]        home_result_ticket,
  output logic                          home_result_allocated,
  output logic [WAY_BITS-1:0]           home_result_way,
  output logic [1:0]                    home_result_state,
  output logic [SHARER_BITS-1:0]        home_result_sharers,
  output logic                          home_result_corrected,
  output logic                          home_result_fatal,
  output logic                          victim_valid,
  output logic [LINE_BITS-1:0]          victim_line,
  output logic [1:0]                    victim_state,
  output logic [SHARER_BITS-1:0]        victim_sharers,

  // Spill engine operations
  input  logic                          spill_valid,
  input  logic                          spill_command,
  input  logic [LINE_BITS-1:0]          spill_line,
  input  logic [1:0]                    spill_opcode,
  input  logic [CORE_BITS-1:0]          spill_core,
  input  logic [TICKET_BITS-1:0]        spill_ticket,
  input  logic [SLICE_BITS-1:0]         spill_home,
  input  logic [1:0]                    spill_insert_state,
  input  logic [SHARER_BITS-1:0]        spill_insert_sharers,

  // Spill engine results
  output logic                          spill_result_valid,
  output logic [1:0]                    spill_result_kind,
  output logic [TICKET_BITS-1:0]        spill_result_ticket,
  output logic [SLICE_BITS-1:0]         spill_result_home,
  output logic [1:0]                    spill_result_state,
  output logic [SHARER_BITS-1:0]        spill_result_sharers,
  output logic                          spill_result_corrected,
  output logic                          spill_result_fatal,
  output logic                          displaced_valid,
  output logic [LINE_BITS-1:0]          displaced_line,
  output logic [1:0]                    displaced_state,
  output logic [SHARER_BITS-1:0]        displaced_sharers,

  // Register ring
  input  logic                          ring_in_valid,
  input  logic [RING_FLIT_BITS-1:0]     ring_in_flit,
  output logic                          ring_out_valid,
  output logic [RING_FLIT_BITS-1:0]     ring_out_flit,

  // Status
  output logic                          slice_ready,
  output logic                          slice_fatal
);

  // ==========================================================================
  // Core configuration and memory clear
  // ==========================================================================

  logic                         push_request;
  push_payload_t                push_payload;
  logic                         push_acknowledge;
  logic                         snapshot_request;
  logic                         snapshot_acknowledge;
  snapshot_payload_t            snapshot_payload;
  logic [9:0]                   way_disable;
  logic [63:0]                  inject_mask;
  logic [1:0]                   inject_armed;
  logic [1:0]                   inject_used;
  logic                         core_loaded;
  logic                         core_epoch;
  logic                         clear_active;
  logic                         clear_pending;
  logic [SET_BITS-1:0]          clear_set;
  logic [15:0]                  corrected_count;
  logic [15:0]                  fatal_count;
  logic                         fatal_valid;
  logic                         fatal_engine;
  logic [2:0]                   fatal_way;
  logic [SET_BITS-1:0]          fatal_set;

  kdir_slice_core_config u_config (
    .clk                  (clk),
    .core_reset           (core_reset),
    .test_enable          (test_mode),
    .ring_reset           (ring_reset),
    .push_request         (push_request),
    .push_payload         (push_payload),
    .push_acknowledge     (push_acknowledge),
    .snapshot_request     (snapshot_request),
    .snapshot_acknowledge (snapshot_acknowledge),
    .snapshot_payload     (snapshot_payload),
    .corrected_count      (corrected_count),
    .fatal_count          (fatal_count),
    .fatal_valid          (fatal_valid),
    .fatal_engine         (fatal_engine),
    .fatal_way            (fatal_way),
    .fatal_set            (fatal_set),
    .way_disable          (way_disable),
    .inject_mask          (inject_mask),
    .inject_armed         (inject_armed),
    .inject_used          (inject_used),
    .core_loaded          (core_loaded),
    .core_epoch           (core_epoch)
  );

  kdir_slice_clear u_clear (
    .clk           (clk),
    .core_reset    (core_reset),
    .core_loaded   (core_loaded),
    .clear_active  (clear_active),
    .clear_pending (clear_pending),
    .clear_set     (clear_set),
    .slice_ready   (slice_ready)
  );

  // ==========================================================================
  // Home engine
  // ==========================================================================

  logic                         home_error_valid;
  logic [SET_BITS-1:0]          home_error_set;
  logic [PRIMARY_WAYS-1:0]      home_error_single;
  logic [PRIMARY_WAYS-1:0]      home_error_double;

  kdir_home_engine #(
    .WAYS (PRIMARY_WAYS)
  ) u_home (
    .clk                   (clk),
    .core_reset            (core_reset),
    .test_enable           (test_mode),
    .home_valid            (home_valid),
    .home_command          (home_command),
    .home_line             (home_line),
    .home_opcode           (home_opcode),
    .home_core             (home_core),
    .home_ticket           (home_ticket),
    .home_way              (home_way),
    .home_fill_state       (home_fill_state),
    .home_fill_sharers     (home_fill_sharers),
    .home_result_valid     (home_result_valid),
    .home_result_kind      (home_result_kind),
    .home_result_ticket    (home_result_ticket),
    .home_result_allocated (home_result_allocated),
    .home_result_way       (home_result_way),
    .home_result_state     (home_result_state),
    .home_result_sharers   (home_result_sharers),
    .home_result_corrected (home_result_corrected),
    .home_result_fatal     (home_result_fatal),
    .victim_valid          (victim_valid),
    .victim_line           (victim_line),
    .victim_state          (victim_state),
    .victim_sharers        (victim_sharers),
    .way_disable           (way_disable[PRIMARY_WAYS-1:0]),
    .inject_mask           (inject_mask),
    .inject_armed          (inject_armed[0]),
    .inject_used           (inject_used[0]),
    .clear_active          (clear_active),
    .clear_pending         (clear_pending),
    .clear_set             (clear_set),
    .error_valid           (home_error_valid),
    .error_set             (home_error_set),
    .error_single          (home_error_single),
    .error_double          (home_error_double)
  );

  // ==========================================================================
  // Spill engine
  // ==========================================================================

  logic                         spill_error_valid;
  logic [SET_BITS-1:0]          spill_error_set;
  logic [SPILL_WAYS-1:0]        spill_error_single;
  logic [SPILL_WAYS-1:0]        spill_error_double;

  kdir_spill_engine u_spill (
    .clk                    (clk),
    .core_reset             (core_reset),
    .test_enable            (test_mode),
    .spill_valid            (spill_valid),
    .spill_command          (spill_command),
    .spill_line             (spill_line),
    .spill_opcode           (spill_opcode),
    .spill_core             (spill_core),
    .spill_ticket           (spill_ticket),
    .spill_home             (spill_home),
    .spill_insert_state     (spill_insert_state),
    .spill_insert_sharers   (spill_insert_sharers),
    .spill_result_valid     (spill_result_valid),
    .spill_result_kind      (spill_result_kind),
    .spill_result_ticket    (spill_result_ticket),
    .spill_result_home      (spill_result_home),
    .spill_result_state     (spill_result_state),
    .spill_result_sharers   (spill_result_sharers),
    .spill_result_corrected (spill_result_corrected),
    .spill_result_fatal     (spill_result_fatal),
    .displaced_valid        (displaced_valid),
    .displaced_line         (displaced_line),
    .displaced_state        (displaced_state),
    .displaced_sharers      (displaced_sharers),
    .way_disable            (way_disable[9:8]),
    .inject_mask            (inject_mask),
    .inject_armed           (inject_armed[1]),
    .inject_used            (inject_used[1]),
    .clear_active           (clear_active),
    .clear_pending          (clear_pending),
    .clear_set              (clear_set),
    .error_valid            (spill_error_valid),
    .error_set              (spill_error_set),
    .error_single           (spill_error_single),
    .error_double           (spill_error_double)
  );

  // ==========================================================================
  // Error counters
  // ==========================================================================

  kdir_slice_errors #(
    .WAYS (PRIMARY_WAYS)
  ) u_errors (
    .clk             (clk),
    .core_reset      (core_reset),
    .home_valid      (home_error_valid),
    .home_set        (home_error_set),
    .home_single     (home_error_single),
    .home_double     (home_error_double),
    .spill_valid     (spill_error_valid),
    .spill_set       (spill_error_set),
    .spill_single    (spill_error_single),
    .spill_double    (spill_error_double),
    .corrected_count (corrected_count),
    .fatal_count     (fatal_count),
    .fatal_valid     (fatal_valid),
    .fatal_engine    (fatal_engine),
    .fatal_way       (fatal_way),
    .fatal_set       (fatal_set)
  );

  assign slice_fatal = fatal_valid;

  // ==========================================================================
  // Register ring node
  // ==========================================================================

  kdir_slice_ring_node #(
    .WAYS (PRIMARY_WAYS)
  ) u_ring (
    .ring_clk             (ring_clk),
    .ring_reset           (ring_reset),
    .ring_reload          (ring_reload),
    .test_enable          (test_mode),
    .ring_node            (ring_node),
    .ring_in_valid        (ring_in_valid),
    .ring_in_flit         (ring_in_flit),
    .ring_out_valid       (ring_out_valid),
    .ring_out_flit        (ring_out_flit),
    .core_reset           (core_reset),
    .push_request         (push_request),
    .push_payload         (push_payload),
    .push_acknowledge     (push_acknowledge),
    .snapshot_request     (snapshot_request),
    .snapshot_acknowledge (snapshot_acknowledge),
    .snapshot_payload     (snapshot_payload),
    .core_epoch           (core_epoch)
  );

  // ==========================================================================
  // Test
  // ==========================================================================

  // Chains are stitched by the flow
  assign scan_out = '0;

  // ==========================================================================
  // Partition rules
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!core_reset) begin
      home_after_ready : assert (!(home_valid && !slice_ready));
      spill_after_ready : assert (!(spill_valid && !slice_ready));
    end
  end

endmodule

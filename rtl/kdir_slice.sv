// ============================================================================
// kdir_slice.sv
// Directory slice partition: home and spill engines
// ============================================================================

module kdir_slice
  import kdir_pkg::*;
#(
  parameter int PRIMARY_WAYS = 6
) (
  // Clocks, resets and test
  input  logic                          clk,
  input  logic                          ring_clk,
  input  logic                          core_reset,
  input  logic                          ring_reset,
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
  output logic [2:0]                    home_result_kind,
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

endmodule

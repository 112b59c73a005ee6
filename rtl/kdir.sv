// ============================================================================
// kdir.sv
// Kalamazoo-DIR quadrant coherence directory top level
// ============================================================================

module kdir
  import kdir_pkg::*;
(
  // Clocks, resets and test
  input  logic                        clk,
  input  logic                        ring_clk,
  input  logic                        rst_n,
  input  logic                        ring_rst_n,
  input  logic                        scan_en,
  input  logic                        test_mode,
  input  logic [SCAN_CHAINS-1:0]      scan_in,
  output logic [SCAN_CHAINS-1:0]      scan_out,

  // Mesh stop 0, north
  input  logic                        mesh0_req_valid,
  input  logic [REQ_FLIT_BITS-1:0]    mesh0_req_flit,
  output logic                        mesh0_req_credit,
  output logic                        mesh0_rsp_valid,
  output logic [RSP_FLIT_BITS-1:0]    mesh0_rsp_flit,
  input  logic                        mesh0_rsp_credit,

  // Mesh stop 1, north
  input  logic                        mesh1_req_valid,
  input  logic [REQ_FLIT_BITS-1:0]    mesh1_req_flit,
  output logic                        mesh1_req_credit,
  output logic                        mesh1_rsp_valid,
  output logic [RSP_FLIT_BITS-1:0]    mesh1_rsp_flit,
  input  logic                        mesh1_rsp_credit,

  // Mesh stop 2, south
  input  logic                        mesh2_req_valid,
  input  logic [REQ_FLIT_BITS-1:0]    mesh2_req_flit,
  output logic                        mesh2_req_credit,
  output logic                        mesh2_rsp_valid,
  output logic [RSP_FLIT_BITS-1:0]    mesh2_rsp_flit,
  input  logic                        mesh2_rsp_credit,

  // Mesh stop 3, south
  input  logic                        mesh3_req_valid,
  input  logic [REQ_FLIT_BITS-1:0]    mesh3_req_flit,
  output logic                        mesh3_req_credit,
  output logic                        mesh3_rsp_valid,
  output logic [RSP_FLIT_BITS-1:0]    mesh3_rsp_flit,
  input  logic                        mesh3_rsp_credit,

  // Register ring
  input  logic                        ring_in_valid,
  input  logic [RING_FLIT_BITS-1:0]   ring_in_flit,
  output logic                        ring_out_valid,
  output logic [RING_FLIT_BITS-1:0]   ring_out_flit
);

endmodule

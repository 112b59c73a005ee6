// ============================================================================
// kdir_tb_if.sv
// Pins of kdir as seen by the testbench
// ============================================================================

interface kdir_tb_if;

  import kdir_pkg::*;

  // Clocks, resets and test
  logic                        clk        = 1'b0;
  logic                        ring_clk   = 1'b0;
  logic                        rst_n      = 1'b0;
  logic                        ring_rst_n = 1'b0;
  logic                        scan_en    = 1'b0;
  logic                        test_mode  = 1'b0;
  logic [SCAN_CHAINS-1:0]      scan_in    = '0;
  logic [SCAN_CHAINS-1:0]      scan_out;

  // Mesh ports
  logic                        req_valid  [PORTS];
  logic [REQ_FLIT_BITS-1:0]    req_flit   [PORTS];
  logic                        req_credit [PORTS];
  logic                        rsp_valid  [PORTS];
  logic [RSP_FLIT_BITS-1:0]    rsp_flit   [PORTS];
  logic                        rsp_credit [PORTS];

  // Register ring
  logic                        ring_in_valid;
  logic [RING_FLIT_BITS-1:0]   ring_in_flit;
  logic                        ring_out_valid;
  logic [RING_FLIT_BITS-1:0]   ring_out_flit;

endinterface

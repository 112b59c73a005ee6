// ============================================================================
// kdir_tb.sv
// Self-checking top-level testbench of kdir
// ============================================================================

`timescale 1ns/1ps

module kdir_tb;

  import kdir_pkg::*;
  import kdir_tb_pkg::*;

  kdir_tb_if bus ();

  kdir dut (
    .clk              (bus.clk),
    .ring_clk         (bus.ring_clk),
    .rst_n            (bus.rst_n),
    .ring_rst_n       (bus.ring_rst_n),
    .scan_en          (bus.scan_en),
    .test_mode        (bus.test_mode),
    .scan_in          (bus.scan_in),
    .scan_out         (bus.scan_out),
    .mesh0_req_valid  (bus.req_valid[0]),
    .mesh0_req_flit   (bus.req_flit[0]),
    .mesh0_req_credit (bus.req_credit[0]),
    .mesh0_rsp_valid  (bus.rsp_valid[0]),
    .mesh0_rsp_flit   (bus.rsp_flit[0]),
    .mesh0_rsp_credit (bus.rsp_credit[0]),
    .mesh1_req_valid  (bus.req_valid[1]),
    .mesh1_req_flit   (bus.req_flit[1]),
    .mesh1_req_credit (bus.req_credit[1]),
    .mesh1_rsp_valid  (bus.rsp_valid[1]),
    .mesh1_rsp_flit   (bus.rsp_flit[1]),
    .mesh1_rsp_credit (bus.rsp_credit[1]),
    .mesh2_req_valid  (bus.req_valid[2]),
    .mesh2_req_flit   (bus.req_flit[2]),
    .mesh2_req_credit (bus.req_credit[2]),
    .mesh2_rsp_valid  (bus.rsp_valid[2]),
    .mesh2_rsp_flit   (bus.rsp_flit[2]),
    .mesh2_rsp_credit (bus.rsp_credit[2]),
    .mesh3_req_valid  (bus.req_valid[3]),
    .mesh3_req_flit   (bus.req_flit[3]),
    .mesh3_req_credit (bus.req_credit[3]),
    .mesh3_rsp_valid  (bus.rsp_valid[3]),
    .mesh3_rsp_flit   (bus.rsp_flit[3]),
    .mesh3_rsp_credit (bus.rsp_credit[3]),
    .ring_in_valid    (bus.ring_in_valid),
    .ring_in_flit     (bus.ring_in_flit),
    .ring_out_valid   (bus.ring_out_valid),
    .ring_out_flit    (bus.ring_out_flit)
  );

  Bench bench;

  // ==========================================================================
  // Pins driven from the bench
  // ==========================================================================

  // Assertions are off until the power-up resets have acted, because the
  // design starts from random state and its checks read that state.
  initial begin
    $assertoff;
    wait (bus.rst_n === 1'b1 && bus.ring_rst_n === 1'b1);
    repeat (8) @(posedge bus.clk);
    $asserton;
  end

  // Inputs change on the falling edge of their clock, so every input is
  // sampled one full cycle after the bench decided it. The falling edge is
  // evaluated anyway, where a drive time of its own would add an
  // evaluation to every cycle.
  initial begin
    for (int p = 0; p < PORTS; p++) begin
      bus.req_valid[p]  = 1'b0;
      bus.req_flit[p]   = '0;
      bus.rsp_credit[p] = 1'b0;
    end
    bus.ring_in_valid = 1'b0;
    bus.ring_in_flit  = '0;

    bench = new(bus);
    bench.initialise();
    fork
      forever begin
        #(bench.clk_half_ns);
        bus.clk = ~bus.clk;
      end
      begin
        #(bench.ring_phase_ns);
        forever begin
          #(RING_PERIOD_NS / 2.0);
          bus.ring_clk = ~bus.ring_clk;
        end
      end
      forever begin
        @(bench.pins_changed);
        bus.rst_n      = bench.rst_n_value;
        bus.ring_rst_n = bench.ring_rst_n_value;
      end
    join_none
    bench.run();
  end

  always @(negedge bus.clk) begin
    for (int p = 0; p < PORTS; p++) begin
      bus.req_valid[p]  = bench.next_req_valid[p];
      bus.req_flit[p]   = bench.next_req_flit[p];
      bus.rsp_credit[p] = bench.next_rsp_credit[p];
    end
  end

  always @(negedge bus.ring_clk) begin
    bus.ring_in_valid = bench.next_ring_valid;
    bus.ring_in_flit  = bench.next_ring_flit;
  end

endmodule

// ============================================================================
// scan_shift_tb.sv
// Shifts a stimulus file through every scan chain
// ============================================================================

`timescale 1ns / 1ps

module scan_shift_tb;

  // Ports, DUT instance and drive_functional_inputs come from scripts/scan_shift.py
  `include "scan_shift_dut.svh"

  localparam real HALF_PERIOD_NS = 5.0;

  logic [CHAINS-1:0] stimulus [0:CYCLES-1];
  string             stimulus_file;
  string             response_file;
  integer            response;
  integer            cycle;

  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus_file) || !$value$plusargs("response=%s", response_file)) begin
      $display("scan_shift_tb: +stimulus= and +response= are required");
      $fatal(1);
    end
    $readmemb(stimulus_file, stimulus);
    response = $fopen(response_file, "w");
    if (response == 0) begin
      $display("scan_shift_tb: cannot write %s", response_file);
      $fatal(1);
    end

    // Shift mode. The clocks start high and fall once before the first
    // shift edge, because the clock gate model opens only on a falling edge.
    clk       = 1'b1;
    ring_clk  = 1'b1;
    scan_en   = 1'b1;
    test_mode = 1'b1;
    drive_functional_inputs();
    #(HALF_PERIOD_NS);
    clk       = 1'b0;
    ring_clk  = 1'b0;

    // Both clocks at 10 ns and in phase. Chains never cross domains, so the
    // phase between them does not matter. Functional inputs change at random
    // every cycle, because the shift path must not depend on them.
    for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin
      scan_in = stimulus[cycle];
      #(HALF_PERIOD_NS);
      clk      = 1'b1;
      ring_clk = 1'b1;
      #(HALF_PERIOD_NS);
      clk      = 1'b0;
      ring_clk = 1'b0;
      $fwrite(response, "%b\n", scan_out);
      drive_functional_inputs();
    end

    $fclose(response);
    $display("scan_shift_tb: done, %0d cycles", CYCLES);
    $finish;
  end

endmodule

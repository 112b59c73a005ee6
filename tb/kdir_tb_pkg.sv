// ============================================================================
// kdir_tb_pkg.sv
// Testbench records and directory update rules
// ============================================================================

package kdir_tb_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  import kdir_pkg::*;

  // ==========================================================================
  // Bench constants
  // ==========================================================================

  // Minimum reset lengths: rst_n 8 ring_clk cycles (80 ns), ring_rst_n 4
  // ring_clk cycles (40 ns), and a hair more so that no reset edge meets a
  // clock edge
  localparam real    RING_PERIOD_NS      = 10.0;
  localparam real    CORE_RESET_NS       = 80.01;
  localparam real    RING_RESET_NS       = 40.01;
  localparam int     PRIMARY             = 6;

  // Edges after a reset falls before its outputs are judged low
  localparam int     CORE_GRACE          = 8;
  localparam int     RING_GRACE          = 5;
  localparam int     FIRST_CREDIT_LIMIT  = 400;

  // A flit driven after ring edge n is on ring_in in cycle n and on ring_out
  // in cycle n+9, which the bench samples at edge n+10
  localparam int     RING_LATENCY        = 10;
  localparam int     HANG_CYCLES         = 6000;
  localparam int     TRANSACTIONS        = 1024;

  // Ring cycles from the last mesh activity to a snapshot read (16 required),
  // and from a write leaving the ring to its use in the core (8 required)
  localparam int     SNAPSHOT_AGE        = 20;
  localparam int     WRITE_SETTLE        = 10;

  localparam logic [9:0]  DISABLE_BITS   = 10'h33f;
  localparam logic [9:0]  PRIMARY_ALL    = 10'h03f;
  localparam logic [9:0]  SPILL_ALL      = 10'h300;

  localparam logic [30:0] MASK_RESET [6] = '{31'h4924_9249, 31'h1249_2492, 31'h2492_4924,
                                             31'h1111_1111, 31'h2222_2222, 31'h4444_4444};

  // Slice held by ring node n+1
  localparam int          RING_SLICE [8] = '{0, 4, 5, 1, 2, 6, 7, 3};

  typedef class BackInval;
  typedef class Request;

  typedef logic [LINE_BITS-1:0] line_list_t [$];

  // ==========================================================================
  // Lookup record
  // ==========================================================================

  class Lookup;
    int                      serial;
    int                      epoch;
    int                      port;
    int                      transaction;
    int                      stop;
    int                      core;
    logic [1:0]              opcode;
    logic [LINE_BITS-1:0]    line;
    longint                  sent_cycle;
    bit                      refused_expected;
    bit                      lost_before;

    // Response as seen at the pins
    bit                      responded;
    longint                  response_cycle;
    logic [2:0]              result;
    logic [1:0]              state;
    logic [SHARER_BITS-1:0]  sharers;
    bit                      corrected;
    bit                      fatal;

    // Delivery to the core behind the stop
    bit                      delivered;
    longint                  delivered_cycle;

    // Copy dropped for a back-invalidation while this read was out
    bit                      dropped;
    bit                      grant_discarded;
    Request                  reread;

    BackInval                caused;
    BackInval                caused_all[$];
    int                      caused_count;

    function BackInval caused_line(logic [LINE_BITS-1:0] displaced);
      foreach (caused_all[i])
        if (caused_all[i].line == displaced)
          return caused_all[i];
      return null;
    endfunction

    function bit is_read();
      return opcode == OPCODE_READ_SHARED || opcode == OPCODE_READ_OWN;
    endfunction

    function int latency();
      return int'(response_cycle - sent_cycle);
    endfunction

    function string describe();
      return $sformatf("#%0d port %0d txn %0d core %0d op %0d line 0x%08h sent %0d",
                       serial, port, transaction, core, opcode, line, sent_cycle);
    endfunction
  endclass

  // ==========================================================================
  // Back-invalidation record
  // ==========================================================================

  class BackInval;
    int                      serial;
    int                      epoch;
    int                      port;
    logic [LINE_BITS-1:0]    line;
    logic [1:0]              state;
    logic [SHARER_BITS-1:0]  sharers;
    Lookup                   cause;
    longint                  seen_cycle;
    int                      position_limit;
    bit                      delivered;
    longint                  delivered_cycle;
    longint                  completion_due;
    bit                      waited_for_read;
    bit                      completion_sent;
    longint                  completion_cycle;

    function longint blocks_until();
      if (completion_sent)
        return completion_cycle;
      return 64'h7fff_ffff_ffff_ffff;
    endfunction

    function string describe();
      return $sformatf("back-inval #%0d port %0d line 0x%08h state %0d sharers 0x%08h seen %0d",
                       serial, port, line, state, sharers, seen_cycle);
    endfunction
  endclass

  // ==========================================================================
  // Reference record of one line
  // ==========================================================================

  // Lookups since the anchor stay here in arrival order until every response
  // up to a point is in and all placements of the observed displacements agree
  // on the state there.
  class LineRecord;
    logic [LINE_BITS-1:0]    line;
    logic [1:0]              anchor_state;
    logic [SHARER_BITS-1:0]  anchor_sharers;
    BackInval                anchor_cut;
    int                      base;
    Lookup                   arrivals[$];
    BackInval                cuts[$];
  endclass

  // ==========================================================================
  // Lookup waiting at a stop
  // ==========================================================================

  class Request;
    logic [1:0]              opcode;
    int                      core;
    logic [LINE_BITS-1:0]    line;
    longint                  not_before;
    bit                      lost_before;
    bit                      after_discard;
    Lookup                   issued;
  endclass

  // ==========================================================================
  // Ring flit in the register ring
  // ==========================================================================

  // check_mode 0 compares read data with the register model, 1 with
  // expected_data, and 2 returns the data without a comparison.
  class RingOp;
    logic [RING_FLIT_BITS-1:0] flit;
    int                        check_mode;
    logic [31:0]               expected_data;
    logic [RING_FLIT_BITS-1:0] expected_flit;
    bit                        check_data;
    bit                        optional;
    bit                        done;
    bit                        lost;
    logic [RING_FLIT_BITS-1:0] seen_flit;
    longint                    drive_edge;
    longint                    due_edge;

    function logic [31:0] data();
      return seen_flit[31:0];
    endfunction
  endclass

  // ==========================================================================
  // Directory update by opcode
  // ==========================================================================

  function automatic void apply_update(input  logic [1:0]             opcode,
                                       input  int                     core,
                                       inout  logic [1:0]             state,
                                       inout  logic [SHARER_BITS-1:0] sharers);
    logic [SHARER_BITS-1:0] bit_of_core;
    bit_of_core = SHARER_BITS'(1) << core;
    case (opcode)
      OPCODE_READ_SHARED: begin
        if (state == STATE_INVALID)
          sharers = bit_of_core;
        else
          sharers = sharers | bit_of_core;
        state = STATE_SHARED;
      end
      OPCODE_READ_OWN: begin
        state   = STATE_OWNED;
        sharers = bit_of_core;
      end
      OPCODE_EVICT: begin
        if (state != STATE_INVALID) begin
          sharers = sharers & ~bit_of_core;
          if (sharers == '0)
            state = STATE_INVALID;
        end
      end
      default: ;
    endcase
  endfunction

  // ==========================================================================
  // Bench
  // ==========================================================================

  class Bench;
`include "kdir_tb_bench.svh"
`include "kdir_tb_tests.svh"
`include "kdir_tb_sweeps.svh"
  endclass

endpackage

// ============================================================================
// kdir_spill_engine.sv
// Spill engine pipeline over the two spill ways
// ============================================================================

module kdir_spill_engine
  import kdir_pkg::*;
  import kdir_slice_pkg::*;
(
  input  logic                      clk,
  input  logic                      core_reset,
  input  logic                      test_enable,

  // Operations
  input  logic                      spill_valid,
  input  logic                      spill_command,
  input  logic [LINE_BITS-1:0]      spill_line,
  input  logic [1:0]                spill_opcode,
  input  logic [CORE_BITS-1:0]      spill_core,
  input  logic [TICKET_BITS-1:0]    spill_ticket,
  input  logic [SLICE_BITS-1:0]     spill_home,
  input  logic [1:0]                spill_insert_state,
  input  logic [SHARER_BITS-1:0]    spill_insert_sharers,

  // Results
  output logic                      spill_result_valid,
  output logic [1:0]                spill_result_kind,
  output logic [TICKET_BITS-1:0]    spill_result_ticket,
  output logic [SLICE_BITS-1:0]     spill_result_home,
  output logic [1:0]                spill_result_state,
  output logic [SHARER_BITS-1:0]    spill_result_sharers,
  output logic                      spill_result_corrected,
  output logic                      spill_result_fatal,
  output logic                      displaced_valid,
  output logic [LINE_BITS-1:0]      displaced_line,
  output logic [1:0]                displaced_state,
  output logic [SHARER_BITS-1:0]    displaced_sharers,

  // Configuration and error injection
  input  logic [SPILL_WAYS-1:0]     way_disable,
  input  logic [63:0]               inject_mask,
  input  logic                      inject_armed,
  output logic                      inject_used,

  // Memory clear
  input  logic                      clear_active,
  input  logic                      clear_pending,
  input  logic [SET_BITS-1:0]       clear_set,

  // Error report
  output logic                      error_valid,
  output logic [SET_BITS-1:0]       error_set,
  output logic [SPILL_WAYS-1:0]     error_single,
  output logic [SPILL_WAYS-1:0]     error_double
);

  localparam int WAYS = SPILL_WAYS;

  // ==========================================================================
  // Input register (end of cycle t)
  // ==========================================================================

  logic                   s1_valid;
  logic                   s1_clk;
  logic                   s1_command;
  logic [LINE_BITS-1:0]   s1_line;
  logic [1:0]             s1_opcode;
  logic [CORE_BITS-1:0]   s1_core;
  logic [TICKET_BITS-1:0] s1_ticket;
  logic [SLICE_BITS-1:0]  s1_home;
  logic [1:0]             s1_insert_state;
  logic [SHARER_BITS-1:0] s1_insert_sharers;

  always_ff @(posedge clk) begin
    if (core_reset)
      s1_valid <= 1'b0;
    else
      s1_valid <= spill_valid;
  end

  kdir_clock_gate u_s1_gate (
    .clk         (clk),
    .enable      (spill_valid),
    .reset       (1'b0),
    .test_enable (test_enable),
    .gated_clk   (s1_clk)
  );

  always_ff @(posedge s1_clk) begin
    s1_command        <= spill_command;
    s1_line           <= spill_line;
    s1_opcode         <= spill_opcode;
    s1_core           <= spill_core;
    s1_ticket         <= spill_ticket;
    s1_home           <= spill_home;
    s1_insert_state   <= spill_insert_state;
    s1_insert_sharers <= spill_insert_sharers;
  end

  // ==========================================================================
  // Read cycle (t+1)
  // ==========================================================================

  logic [SET_BITS-1:0]    s1_set;
  logic                   s2_valid;
  logic                   s2_clk;
  logic                   s2_command;
  logic [LINE_BITS-1:0]   s2_line;
  logic [1:0]             s2_opcode;
  logic [CORE_BITS-1:0]   s2_core;
  logic [TICKET_BITS-1:0] s2_ticket;
  logic [SLICE_BITS-1:0]  s2_home;
  logic [1:0]             s2_insert_state;
  logic [SHARER_BITS-1:0] s2_insert_sharers;

  assign s1_set = s1_line[SET_BITS-1:0];

  always_ff @(posedge clk) begin
    if (core_reset)
      s2_valid <= 1'b0;
    else
      s2_valid <= s1_valid;
  end

  kdir_clock_gate u_s2_gate (
    .clk         (clk),
    .enable      (s1_valid),
    .reset       (1'b0),
    .test_enable (test_enable),
    .gated_clk   (s2_clk)
  );

  always_ff @(posedge s2_clk) begin
    s2_command        <= s1_command;
    s2_line           <= s1_line;
    s2_opcode         <= s1_opcode;
    s2_core           <= s1_core;
    s2_ticket         <= s1_ticket;
    s2_home           <= s1_home;
    s2_insert_state   <= s1_insert_state;
    s2_insert_sharers <= s1_insert_sharers;
  end

  // ==========================================================================
  // SRAM ways
  // ==========================================================================

  logic                s4_valid;
  logic [SET_BITS-1:0] s4_set;
  logic [WAYS-1:0]     s4_write_ways;
  logic                writeback_now;
  logic [63:0]         writeback_word [WAYS];
  logic [63:0]         read_word [WAYS];
  logic [SET_BITS-1:0] sram_address;

  assign writeback_now = s4_valid & (|s4_write_ways);
  // Address and data select on clear_pending, a flop, and not on clear_active,
  // which waits for core_reset to fall. They differ only during reset, when
  // every write is overwritten by the clear that follows.
  assign sram_address  = clear_pending ? clear_set : (writeback_now ? s4_set : s1_set);

  for (genvar way = 0; way < WAYS; way++) begin : u_way
    logic writeback_this_way;
    logic chip_enable;
    logic write_enable;

    assign writeback_this_way = writeback_now & s4_write_ways[way];
    assign chip_enable        = clear_active | (s1_valid & ~way_disable[way]) | writeback_this_way;
    assign write_enable       = clear_active | writeback_this_way;

    kdir_sram u_sram (
      .clk          (clk),
      .chip_enable  (chip_enable),
      .write_enable (write_enable),
      .address      (sram_address),
      .write_data   (clear_pending ? 64'd0 : writeback_word[way]),
      .read_data    (read_word[way])
    );
  end

  // ==========================================================================
  // Read data register (end of t+2)
  // ==========================================================================

  logic [SET_BITS-1:0] s2_set;
  logic                forward_writeback;

  assign s2_set = s2_line[SET_BITS-1:0];

  // A write-back landing in this cycle is newer than the word leaving the macro
  assign forward_writeback = writeback_now & (s4_set == s2_set);

  // Pseudo-LRU read, with the update written in this cycle forwarded
  logic                lru_read_bit;
  logic                lru_update;
  logic                lru_update_bit;
  logic                lru_write_enable;
  logic [SET_BITS-1:0] lru_write_set;
  logic                lru_write_bit;

  assign lru_write_enable = clear_pending | lru_update;
  assign lru_write_set    = clear_pending ? clear_set : s4_set;
  assign lru_write_bit    = clear_pending ? 1'b0 : lru_update_bit;

  kdir_slice_lru_array #(
    .WIDTH      (1),
    .GROUP_BITS (5)
  ) u_lru (
    .clk          (clk),
    .test_enable  (test_enable),
    .read_set     (s2_set),
    .read_bits    (lru_read_bit),
    .write_enable (lru_write_enable),
    .write_set    (lru_write_set),
    .write_bits   (lru_write_bit)
  );

  logic                   s3_valid;
  logic                   s3_clk;
  logic                   s3_command;
  logic [LINE_BITS-1:0]   s3_line;
  logic [1:0]             s3_opcode;
  logic [CORE_BITS-1:0]   s3_core;
  logic [TICKET_BITS-1:0] s3_ticket;
  logic [SLICE_BITS-1:0]  s3_home;
  logic [1:0]             s3_insert_state;
  logic [SHARER_BITS-1:0] s3_insert_sharers;
  logic                   s3_lru_bit;
  logic [63:0]            s3_word [WAYS];

  always_ff @(posedge clk) begin
    if (core_reset)
      s3_valid <= 1'b0;
    else
      s3_valid <= s2_valid;
  end

  kdir_clock_gate u_s3_gate (
    .clk         (clk),
    .enable      (s2_valid),
    .reset       (1'b0),
    .test_enable (test_enable),
    .gated_clk   (s3_clk)
  );

  always_ff @(posedge s3_clk) begin
    s3_command        <= s2_command;
    s3_line           <= s2_line;
    s3_opcode         <= s2_opcode;
    s3_core           <= s2_core;
    s3_ticket         <= s2_ticket;
    s3_home           <= s2_home;
    s3_insert_state   <= s2_insert_state;
    s3_insert_sharers <= s2_insert_sharers;
    s3_lru_bit        <= (lru_update && (s4_set == s2_set)) ? lru_update_bit : lru_read_bit;
  end

  // Read data registers at the macro pins
  for (genvar way = 0; way < WAYS; way++) begin : g_read
    logic [63:0] word_q;

    always_ff @(posedge s3_clk) begin
      if (forward_writeback && s4_write_ways[way])
        word_q <= writeback_word[way];
      else
        word_q <= read_word[way];
    end

    assign s3_word[way] = word_q;
  end

  // ==========================================================================
  // Correct, compare and choose (t+3)
  // ==========================================================================

  logic [SET_BITS-1:0]  s3_set;
  logic [TAG_BITS-1:0]  s3_tag;
  logic [DATA_BITS-1:0] way_data [WAYS];
  logic [WAYS-1:0]      way_hit;
  logic [WAYS-1:0]      way_usable;
  logic [WAYS-1:0]      way_free;
  logic [WAYS-1:0]      way_occupied;
  logic [WAYS-1:0]      way_single;
  logic [WAYS-1:0]      way_double;

  assign s3_set = s3_line[SET_BITS-1:0];
  assign s3_tag = s3_line[LINE_BITS-1:SET_BITS];

  for (genvar way = 0; way < WAYS; way++) begin : g_check
    kdir_slice_entry_check u_entry (
      .word         (s3_word[way]),
      .line_tag     (s3_tag),
      .enabled      (~way_disable[way]),
      .data         (way_data[way]),
      .hit          (way_hit[way]),
      .usable       (way_usable[way]),
      .free         (way_free[way]),
      .occupied     (way_occupied[way]),
      .single_error (way_single[way]),
      .double_error (way_double[way])
    );
  end

  logic                   insert;
  logic                   any_hit;
  logic                   any_free;
  logic                   any_occupied;
  logic [WAYS-1:0]        lru_pointed;
  logic [WAYS-1:0]        lowest_free;
  logic [WAYS-1:0]        lowest_occupied;
  logic [WAYS-1:0]        replace_way;
  logic [WAYS-1:0]        target_way;
  logic                   displace;
  logic [1:0]             result_kind;
  logic [1:0]             prior_state;
  logic [SHARER_BITS-1:0] prior_sharers;
  logic [DATA_BITS-1:0]   replace_data;
  logic [DATA_BITS-1:0]   displaced_data;

  assign insert       = (s3_command == SPILL_INSERT);
  assign any_hit      = |way_hit;
  assign any_free     = |way_free;
  assign any_occupied = |way_occupied;

  // The LRU bit names the older way
  assign lru_pointed     = s3_lru_bit ? 2'b10 : 2'b01;
  assign lowest_free     = way_free[0] ? 2'b01 : {way_free[1], 1'b0};
  assign lowest_occupied = way_occupied[0] ? 2'b01 : {way_occupied[1], 1'b0};
  assign replace_way     = (|(lru_pointed & way_occupied)) ? lru_pointed : lowest_occupied;

  always_comb begin
    if (insert)
      target_way = any_free ? lowest_free : replace_way;
    else
      target_way = way_hit;
  end

  // With no usable way the victim itself is displaced
  assign displace       = insert & ~any_free;
  assign replace_data   = (replace_way[1] ? way_data[1] : '0) | (replace_way[0] ? way_data[0] : '0);
  assign displaced_data = any_occupied ? replace_data : {s3_insert_sharers, s3_insert_state, s3_tag};

  assign prior_state   = (way_hit[1] ? way_data[1][TAG_BITS+1:TAG_BITS] : '0) | (way_hit[0] ? way_data[0][TAG_BITS+1:TAG_BITS] : '0);
  assign prior_sharers = (way_hit[1] ? way_data[1][DATA_BITS-1:TAG_BITS+2] : '0) | (way_hit[0] ? way_data[0][DATA_BITS-1:TAG_BITS+2] : '0);

  always_comb begin
    if (insert)
      result_kind = SPILL_RESULT_INSERTED;
    else if (any_hit)
      result_kind = SPILL_RESULT_HIT;
    else
      result_kind = SPILL_RESULT_MISS;
  end

  // ==========================================================================
  // Result register (end of t+3)
  // ==========================================================================

  logic                   s4_clk;
  logic                   s4_insert;
  logic [TAG_BITS-1:0]    s4_tag;
  logic [1:0]             s4_opcode;
  logic [CORE_BITS-1:0]   s4_core;
  logic [1:0]             s4_insert_state;
  logic [SHARER_BITS-1:0] s4_insert_sharers;
  logic [WAYS-1:0]        s4_target;
  logic [WAYS-1:0]        s4_single;
  logic [WAYS-1:0]        s4_double;
  logic [DATA_BITS-1:0]   s4_data [WAYS];

  always_ff @(posedge clk) begin
    if (core_reset) begin
      s4_valid        <= 1'b0;
      s4_write_ways   <= '0;
      displaced_valid <= 1'b0;
    end else begin
      s4_valid        <= s3_valid;
      s4_write_ways   <= s3_valid ? (target_way | way_single) : '0;
      displaced_valid <= s3_valid & displace;
    end
  end

  kdir_clock_gate u_s4_gate (
    .clk         (clk),
    .enable      (s3_valid),
    .reset       (1'b0),
    .test_enable (test_enable),
    .gated_clk   (s4_clk)
  );

  always_ff @(posedge s4_clk) begin
    spill_result_kind      <= result_kind;
    spill_result_ticket    <= s3_ticket;
    spill_result_home      <= s3_home;
    spill_result_state     <= insert ? STATE_INVALID : prior_state;
    spill_result_sharers   <= insert ? '0 : prior_sharers;
    spill_result_corrected <= |way_single;
    spill_result_fatal     <= |way_double;
    displaced_line         <= {displaced_data[TAG_BITS-1:0], s3_set};
    displaced_state        <= displaced_data[TAG_BITS+1:TAG_BITS];
    displaced_sharers      <= displaced_data[DATA_BITS-1:TAG_BITS+2];
    s4_insert              <= insert;
    s4_set                 <= s3_set;
    s4_tag                 <= s3_tag;
    s4_opcode              <= s3_opcode;
    s4_core                <= s3_core;
    s4_insert_state        <= s3_insert_state;
    s4_insert_sharers      <= s3_insert_sharers;
    s4_target              <= target_way;
    s4_single              <= way_single;
    s4_double              <= way_double;
  end

  assign spill_result_valid = s4_valid;

  // Corrected words are kept only for ways that need a corrected write-back
  for (genvar way = 0; way < WAYS; way++) begin : g_corrected
    logic                 corrected_clk;
    logic [DATA_BITS-1:0] data_q;

    kdir_clock_gate u_gate (
      .clk         (clk),
      .enable      (s3_valid & way_single[way]),
      .reset       (1'b0),
      .test_enable (test_enable),
      .gated_clk   (corrected_clk)
    );

    always_ff @(posedge corrected_clk) begin
      data_q <= way_data[way];
    end

    assign s4_data[way] = data_q;
  end

  assign error_valid  = s4_valid;
  assign error_set    = s4_set;
  assign error_single = s4_single;
  assign error_double = s4_double;

  // ==========================================================================
  // Update, encode and write back (t+4)
  // ==========================================================================

  logic [SHARER_BITS-1:0] core_bit;
  logic [SHARER_BITS-1:0] remaining;
  logic [DATA_BITS-1:0]   new_data;
  logic [WAYS-1:0]        inject_way;
  logic                   writeback_inject;

  assign core_bit  = SHARER_BITS'(1) << s4_core;
  assign remaining = spill_result_sharers & ~core_bit;

  // A read that hits frees the way, the line moving home by a fill
  always_comb begin
    if (s4_insert) begin
      new_data = {s4_insert_sharers, s4_insert_state, s4_tag};
    end else begin
      case (s4_opcode)
        OPCODE_READ_SHARED: new_data = '0;
        OPCODE_READ_OWN:    new_data = '0;
        OPCODE_EVICT:       new_data = (remaining == '0) ? {{SHARER_BITS{1'b0}}, STATE_INVALID, s4_tag} : {remaining, spill_result_state, s4_tag};
        default:            new_data = {spill_result_sharers, spill_result_state, s4_tag};
      endcase
    end
  end

  // The mask goes into the hit or inserted way, else the lowest corrected one
  assign writeback_inject = inject_armed & writeback_now;
  assign inject_way       = (|s4_target) ? s4_target : (s4_write_ways[0] ? 2'b01 : 2'b10);
  assign inject_used      = writeback_inject;

  for (genvar way = 0; way < WAYS; way++) begin : g_writeback
    logic [DATA_BITS-1:0] data;
    logic [63:0]          word;

    assign data = s4_target[way] ? new_data : s4_data[way];

    kdir_slice_ecc_encode u_encode (
      .data (data),
      .word (word)
    );

    assign writeback_word[way] = (writeback_inject && inject_way[way]) ? (word ^ inject_mask) : word;
  end

  // Pseudo-LRU update: the way used becomes the newer one
  assign lru_update     = s4_valid & (|s4_target);
  assign lru_update_bit = s4_target[0];

  // ==========================================================================
  // Slot rules
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!core_reset) begin
      read_spacing : assert (!(s1_valid && s2_valid));
      read_writeback : assert (!(s1_valid && s4_valid));
      insert_absent : assert (!(s3_valid && insert && any_hit));
      single_hit : assert (!(s3_valid && (way_hit == 2'b11)));
    end
  end

endmodule

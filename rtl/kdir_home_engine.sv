// ============================================================================
// kdir_home_engine.sv
// Home engine pipeline over the primary ways
// ============================================================================

module kdir_home_engine
  import kdir_pkg::*;
  import kdir_slice_pkg::*;
#(
  parameter int WAYS = 6
) (
  input  logic                      clk,
  input  logic                      core_reset,
  input  logic                      test_enable,

  // Operations
  input  logic                      home_valid,
  input  logic [1:0]                home_command,
  input  logic [LINE_BITS-1:0]      home_line,
  input  logic [1:0]                home_opcode,
  input  logic [CORE_BITS-1:0]      home_core,
  input  logic [TICKET_BITS-1:0]    home_ticket,
  input  logic [WAY_BITS-1:0]       home_way,
  input  logic [1:0]                home_fill_state,
  input  logic [SHARER_BITS-1:0]    home_fill_sharers,

  // Results
  output logic                      home_result_valid,
  output logic [1:0]                home_result_kind,
  output logic [TICKET_BITS-1:0]    home_result_ticket,
  output logic                      home_result_allocated,
  output logic [WAY_BITS-1:0]       home_result_way,
  output logic [1:0]                home_result_state,
  output logic [SHARER_BITS-1:0]    home_result_sharers,
  output logic                      home_result_corrected,
  output logic                      home_result_fatal,
  output logic                      victim_valid,
  output logic [LINE_BITS-1:0]      victim_line,
  output logic [1:0]                victim_state,
  output logic [SHARER_BITS-1:0]    victim_sharers,

  // Configuration and error injection
  input  logic [WAYS-1:0]           way_disable,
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
  output logic [WAYS-1:0]           error_single,
  output logic [WAYS-1:0]           error_double
);

  localparam int NODES = WAYS - 1;

  // ==========================================================================
  // Input register (end of cycle t)
  // ==========================================================================

  logic                   s1_valid;
  logic                   s1_clk;
  logic [1:0]             s1_command;
  logic [LINE_BITS-1:0]   s1_line;
  logic [1:0]             s1_opcode;
  logic [CORE_BITS-1:0]   s1_core;
  logic [TICKET_BITS-1:0] s1_ticket;
  logic [WAY_BITS-1:0]    s1_way;
  logic [DATA_BITS-1:0]   s1_fill_data;
  logic [DATA_BITS-1:0]   fill_data;

  assign fill_data = (home_command == HOME_FILL) ? {home_fill_sharers, home_fill_state, home_line[LINE_BITS-1:SET_BITS]} : '0;

  always_ff @(posedge clk) begin
    if (core_reset)
      s1_valid <= 1'b0;
    else
      s1_valid <= home_valid;
  end

  kdir_clock_gate u_s1_gate (
    .clk         (clk),
    .enable      (home_valid),
    .reset       (1'b0),
    .test_enable (test_enable),
    .gated_clk   (s1_clk)
  );

  always_ff @(posedge s1_clk) begin
    s1_command   <= home_command;
    s1_line      <= home_line;
    s1_opcode    <= home_opcode;
    s1_core      <= home_core;
    s1_ticket    <= home_ticket;
    s1_way       <= home_way;
    s1_fill_data <= fill_data;
  end

  // ==========================================================================
  // Read or fill cycle (t+1)
  // ==========================================================================

  logic                read_now;
  logic                fill_now;
  logic [SET_BITS-1:0] s1_set;
  logic                fill_inject;
  logic [63:0]         fill_word;
  logic [63:0]         fill_write_word;

  assign read_now        = s1_valid & (s1_command == HOME_LOOKUP);
  assign fill_now        = s1_valid & ((s1_command == HOME_FILL) | (s1_command == HOME_RELEASE));
  assign s1_set          = s1_line[SET_BITS-1:0];
  assign fill_inject     = fill_now & inject_armed;
  assign fill_write_word = fill_inject ? (fill_word ^ inject_mask) : fill_word;

  // Check bits are made after the input register, since the fill fields
  // arrive late in cycle t from the top.
  kdir_slice_ecc_encode u_fill_encode (
    .data (s1_fill_data),
    .word (fill_word)
  );

  logic                   s2_valid;
  logic                   s2_clk;
  logic [LINE_BITS-1:0]   s2_line;
  logic [1:0]             s2_opcode;
  logic [CORE_BITS-1:0]   s2_core;
  logic [TICKET_BITS-1:0] s2_ticket;

  always_ff @(posedge clk) begin
    if (core_reset)
      s2_valid <= 1'b0;
    else
      s2_valid <= read_now;
  end

  kdir_clock_gate u_s2_gate (
    .clk         (clk),
    .enable      (read_now),
    .reset       (1'b0),
    .test_enable (test_enable),
    .gated_clk   (s2_clk)
  );

  always_ff @(posedge s2_clk) begin
    s2_line   <= s1_line;
    s2_opcode <= s1_opcode;
    s2_core   <= s1_core;
    s2_ticket <= s1_ticket;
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
    logic        fill_this_way;
    logic        writeback_this_way;
    logic        chip_enable;
    logic        write_enable;
    logic [63:0] write_data;

    assign fill_this_way      = fill_now & (s1_way == way);
    assign writeback_this_way = writeback_now & s4_write_ways[way];
    assign chip_enable        = clear_active | (read_now & ~way_disable[way]) | fill_this_way | writeback_this_way;
    assign write_enable       = clear_active | fill_this_way | writeback_this_way;
    assign write_data         = clear_pending ? '0 : (writeback_now ? writeback_word[way] : fill_write_word);

    kdir_sram u_sram (
      .clk          (clk),
      .chip_enable  (chip_enable),
      .write_enable (write_enable),
      .address      (sram_address),
      .write_data   (write_data),
      .read_data    (read_word[way])
    );
  end

  // ==========================================================================
  // Read data register (end of t+2)
  // ==========================================================================

  logic [SET_BITS-1:0] s2_set;
  logic                forward_writeback;
  logic                forward_fill;

  assign s2_set = s2_line[SET_BITS-1:0];

  // A write landing in this cycle is newer than the word leaving the macro
  assign forward_writeback = writeback_now & (s4_set == s2_set);
  assign forward_fill      = fill_now & (s1_set == s2_set);

  // Pseudo-LRU read, with the update written in this cycle forwarded
  logic [NODES-1:0]    lru_read_bits;
  logic                lru_update;
  logic [NODES-1:0]    lru_update_bits;
  logic                lru_write_enable;
  logic [SET_BITS-1:0] lru_write_set;
  logic [NODES-1:0]    lru_write_bits;

  assign lru_write_enable = clear_pending | lru_update;
  assign lru_write_set    = clear_pending ? clear_set : s4_set;
  assign lru_write_bits   = clear_pending ? '0 : lru_update_bits;

  kdir_slice_lru_array #(
    .WIDTH      (NODES),
    .GROUP_BITS (4)
  ) u_lru (
    .clk          (clk),
    .test_enable  (test_enable),
    .read_set     (s2_set),
    .read_bits    (lru_read_bits),
    .write_enable (lru_write_enable),
    .write_set    (lru_write_set),
    .write_bits   (lru_write_bits)
  );

  logic                   s3_valid;
  logic                   s3_clk;
  logic [LINE_BITS-1:0]   s3_line;
  logic [1:0]             s3_opcode;
  logic [CORE_BITS-1:0]   s3_core;
  logic [TICKET_BITS-1:0] s3_ticket;
  logic [NODES-1:0]       s3_lru_bits;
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
    s3_line     <= s2_line;
    s3_opcode   <= s2_opcode;
    s3_core     <= s2_core;
    s3_ticket   <= s2_ticket;
    s3_lru_bits <= (lru_update && (s4_set == s2_set)) ? lru_update_bits : lru_read_bits;
  end

  // Read data registers at the macro pins
  for (genvar way = 0; way < WAYS; way++) begin : g_read
    logic [63:0] word_q;

    always_ff @(posedge s3_clk) begin
      if (forward_writeback && s4_write_ways[way])
        word_q <= writeback_word[way];
      else if (forward_fill && (s1_way == way))
        word_q <= fill_write_word;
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

  // Way the tree points at as least recently used
  logic [WAYS-1:0] lru_pointed;

  for (genvar way = 0; way < WAYS; way++) begin : g_pointed
    localparam logic [NODES-1:0] PATH      = NODES'(tree_path(way, WAYS));
    localparam logic [NODES-1:0] DIRECTION = NODES'(tree_direction(way, WAYS));
    assign lru_pointed[way] = &(~PATH | ~(s3_lru_bits ^ DIRECTION));
  end

  logic                   any_hit;
  logic                   any_free;
  logic                   any_occupied;
  logic                   any_usable;
  logic                   pointed_allowed;
  logic                   read_opcode;
  logic                   allocate;
  logic                   displace;
  logic [WAYS-1:0]        lowest_free;
  logic [WAYS-1:0]        lowest_occupied;
  logic [WAYS-1:0]        replace_way;
  logic [WAYS-1:0]        allocate_way;
  logic [WAYS-1:0]        target_way;
  logic [WAY_BITS-1:0]    target_index;
  logic [1:0]             result_kind;
  logic [1:0]             prior_state;
  logic [SHARER_BITS-1:0] prior_sharers;
  logic [DATA_BITS-1:0]   replace_data;

  assign any_hit         = |way_hit;
  assign any_free        = |way_free;
  assign any_occupied    = |way_occupied;
  assign any_usable      = |way_usable;
  assign pointed_allowed = |(lru_pointed & way_occupied);
  assign read_opcode     = (s3_opcode == OPCODE_READ_SHARED) | (s3_opcode == OPCODE_READ_OWN);
  assign allocate        = ~any_hit & read_opcode & (any_free | any_occupied);
  assign displace        = allocate & ~any_free;

  always_comb begin
    lowest_free     = '0;
    lowest_occupied = '0;
    for (int way = WAYS - 1; way >= 0; way--) begin
      if (way_free[way])
        lowest_free = WAYS'(1) << way;
      if (way_occupied[way])
        lowest_occupied = WAYS'(1) << way;
    end
  end

  assign replace_way  = pointed_allowed ? lru_pointed : lowest_occupied;
  assign allocate_way = any_free ? lowest_free : replace_way;
  assign target_way   = any_hit ? way_hit : (allocate ? allocate_way : '0);

  always_comb begin
    target_index  = '0;
    prior_state   = '0;
    prior_sharers = '0;
    replace_data  = '0;
    for (int way = 0; way < WAYS; way++) begin
      if (target_way[way])
        target_index = target_index | WAY_BITS'(way);
      if (way_hit[way]) begin
        prior_state   = prior_state | way_data[way][TAG_BITS+1:TAG_BITS];
        prior_sharers = prior_sharers | way_data[way][DATA_BITS-1:TAG_BITS+2];
      end
      if (replace_way[way])
        replace_data = replace_data | way_data[way];
    end
  end

  always_comb begin
    if (any_hit)
      result_kind = HOME_RESULT_HIT;
    else if (!read_opcode || allocate)
      result_kind = HOME_RESULT_PROBE;
    else if (any_usable)
      result_kind = HOME_RESULT_RETRY;
    else
      result_kind = HOME_RESULT_REFUSED;
  end

  // A fill landing now goes to a placeholder that this lookup saw before the
  // fill, so its corrected write-back of that way is dropped.
  logic [WAYS-1:0] late_fill;

  for (genvar way = 0; way < WAYS; way++) begin : g_late_fill
    assign late_fill[way] = fill_now & (s1_set == s3_set) & (s1_way == way);
  end

  // ==========================================================================
  // Result register (end of t+3)
  // ==========================================================================

  logic                 s4_clk;
  logic                 s4_hit;
  logic                 s4_allocate;
  logic [TAG_BITS-1:0]  s4_tag;
  logic [1:0]           s4_opcode;
  logic [CORE_BITS-1:0] s4_core;
  logic [WAYS-1:0]      s4_target;
  logic [WAYS-1:0]      s4_single;
  logic [WAYS-1:0]      s4_double;
  logic [NODES-1:0]     s4_lru_bits;
  logic [DATA_BITS-1:0] s4_data [WAYS];

  always_ff @(posedge clk) begin
    if (core_reset) begin
      s4_valid      <= 1'b0;
      s4_write_ways <= '0;
      victim_valid  <= 1'b0;
    end else begin
      s4_valid      <= s3_valid;
      s4_write_ways <= s3_valid ? ((target_way | way_single) & ~late_fill) : '0;
      victim_valid  <= s3_valid & displace;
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
    home_result_kind      <= result_kind;
    home_result_ticket    <= s3_ticket;
    home_result_allocated <= allocate;
    home_result_way       <= target_index;
    home_result_state     <= prior_state;
    home_result_sharers   <= prior_sharers;
    home_result_corrected <= |way_single;
    home_result_fatal     <= |way_double;
    victim_line           <= {replace_data[TAG_BITS-1:0], s3_set};
    victim_state          <= replace_data[TAG_BITS+1:TAG_BITS];
    victim_sharers        <= replace_data[DATA_BITS-1:TAG_BITS+2];
    s4_hit                <= any_hit;
    s4_allocate           <= allocate;
    s4_set                <= s3_set;
    s4_tag                <= s3_tag;
    s4_opcode             <= s3_opcode;
    s4_core               <= s3_core;
    s4_target             <= target_way;
    s4_single             <= way_single;
    s4_double             <= way_double;
    s4_lru_bits           <= s3_lru_bits;
  end

  assign home_result_valid = s4_valid;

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
  logic [WAYS-1:0]        lowest_write;
  logic [WAYS-1:0]        inject_way;
  logic                   writeback_inject;

  assign core_bit  = SHARER_BITS'(1) << s4_core;
  assign remaining = home_result_sharers & ~core_bit;

  always_comb begin
    if (s4_allocate) begin
      new_data = {{SHARER_BITS{1'b0}}, STATE_ALLOCATING, s4_tag};
    end else begin
      case (s4_opcode)
        OPCODE_READ_SHARED: new_data = {home_result_sharers | core_bit, STATE_SHARED, s4_tag};
        OPCODE_READ_OWN:    new_data = {core_bit, STATE_OWNED, s4_tag};
        OPCODE_EVICT:       new_data = (remaining == '0) ? {{SHARER_BITS{1'b0}}, STATE_INVALID, s4_tag} : {remaining, home_result_state, s4_tag};
        default:            new_data = {home_result_sharers, home_result_state, s4_tag};
      endcase
    end
  end

  always_comb begin
    lowest_write = '0;
    for (int way = WAYS - 1; way >= 0; way--) begin
      if (s4_write_ways[way])
        lowest_write = WAYS'(1) << way;
    end
  end

  // The mask goes into the hit or allocated way, else the lowest corrected one
  assign writeback_inject = inject_armed & writeback_now;
  assign inject_way       = (|(s4_target & s4_write_ways)) ? s4_target : lowest_write;
  assign inject_used      = fill_inject | writeback_inject;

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

  // Pseudo-LRU update: the hit or allocated way becomes most recently used
  logic [NODES-1:0] touched;
  logic [NODES-1:0] pointing;

  always_comb begin
    touched  = '0;
    pointing = '0;
    for (int way = 0; way < WAYS; way++) begin
      if (s4_target[way]) begin
        touched  = touched | NODES'(tree_path(way, WAYS));
        pointing = pointing | (NODES'(tree_path(way, WAYS)) & ~NODES'(tree_direction(way, WAYS)));
      end
    end
  end

  assign lru_update      = s4_valid & (s4_hit | s4_allocate);
  assign lru_update_bits = (s4_lru_bits & ~touched) | pointing;

  // ==========================================================================
  // Slot rules
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!core_reset) begin
      read_spacing : assert (!(read_now && s2_valid));
      read_writeback : assert (!(read_now && s4_valid));
      fill_writeback : assert (!(fill_now && s4_valid));
      fill_way_range : assert (!(fill_now && (32'(s1_way) >= WAYS)));
      command_defined : assert (!(s1_valid && (s1_command == 2'd3)));
      late_fill_target : assert (!(s3_valid && |(late_fill & target_way)));
      single_hit : assert (!(s3_valid && ((way_hit & (way_hit - WAYS'(1))) != '0)));
    end
  end

endmodule

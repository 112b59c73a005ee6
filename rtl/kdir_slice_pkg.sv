// ============================================================================
// kdir_slice_pkg.sv
// Slice entry code, LRU tree shape and crossing payloads
// ============================================================================

package kdir_slice_pkg;

  // ==========================================================================
  // Entry code
  // ==========================================================================

  // Word layout: data [56:0] (tag, state, sharers), Hamming bits [62:57] and
  // overall parity [63]. Data bit i takes the i-th syndrome value in ascending
  // order that is neither zero nor a power of two, so the all-zero word is a
  // valid codeword.

  localparam int DATA_BITS    = 57;
  localparam int HAMMING_BITS = 6;

  function automatic logic [HAMMING_BITS-1:0] column(input int index);
    int                      count;
    logic [HAMMING_BITS-1:0] result;
    count  = 0;
    result = '0;
    for (int value = 3; value < 64; value++) begin
      if ((value & (value - 1)) != 0) begin
        if (count == index)
          result = HAMMING_BITS'(value);
        count++;
      end
    end
    return result;
  endfunction

  function automatic logic [DATA_BITS-1:0] check_mask(input int check);
    logic [DATA_BITS-1:0]    mask;
    logic [HAMMING_BITS-1:0] value;
    for (int index = 0; index < DATA_BITS; index++) begin
      value       = column(index);
      mask[index] = value[check];
    end
    return mask;
  endfunction

  // ==========================================================================
  // Pseudo-LRU tree
  // ==========================================================================

  // Binary tree over the ways, each node splitting its range with the larger
  // half on the left. Nodes are numbered in preorder. A node bit of 0 points
  // to its left half as the older side.

  localparam int MAX_NODES = 7;

  function automatic logic [MAX_NODES-1:0] tree_path(input int way, input int ways);
    logic [MAX_NODES-1:0] nodes;
    int                   node;
    int                   low;
    int                   high;
    int                   middle;
    nodes = '0;
    node  = 0;
    low   = 0;
    high  = ways;
    for (int depth = 0; depth < MAX_NODES; depth++) begin
      if (high - low > 1) begin
        middle      = low + (high - low + 1) / 2;
        nodes[node] = 1'b1;
        if (way < middle) begin
          high = middle;
          node = node + 1;
        end else begin
          node = node + (middle - low);
          low  = middle;
        end
      end
    end
    return nodes;
  endfunction

  function automatic logic [MAX_NODES-1:0] tree_direction(input int way, input int ways);
    logic [MAX_NODES-1:0] directions;
    int                   node;
    int                   low;
    int                   high;
    int                   middle;
    directions = '0;
    node       = 0;
    low        = 0;
    high       = ways;
    for (int depth = 0; depth < MAX_NODES; depth++) begin
      if (high - low > 1) begin
        middle = low + (high - low + 1) / 2;
        if (way < middle) begin
          high = middle;
          node = node + 1;
        end else begin
          directions[node] = 1'b1;
          node             = node + (middle - low);
          low              = middle;
        end
      end
    end
    return directions;
  endfunction

  // ==========================================================================
  // Crossing payloads
  // ==========================================================================

  typedef struct packed {
    logic        resync;
    logic        ring_loaded;
    logic        epoch;
    logic [1:0][3:0] arm_count;
    logic [63:0] inject_mask;
    logic [9:0]  way_disable;
  } push_payload_t;

  typedef struct packed {
    logic [1:0][3:0] done_count;
    logic [9:0]  way_disable;
    logic        fatal_valid;
    logic        fatal_engine;
    logic [2:0]  fatal_way;
    logic [7:0]  fatal_set;
    logic [15:0] fatal_count;
    logic [15:0] corrected_count;
  } snapshot_payload_t;

endpackage

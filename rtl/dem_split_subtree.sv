// ----------------------------------------------------------------------------
// dem_split_subtree.sv  Two randomizer tree levels below one node
// ----------------------------------------------------------------------------

module dem_split_subtree #(
  parameter  int CAPACITY     = 63,
  localparam int LEFT         = (CAPACITY + 1) / 2,
  localparam int RIGHT        = CAPACITY / 2,
  localparam int COUNT_WIDTH  = $clog2(CAPACITY + 1),
  localparam int ROOT_BITS    = (CAPACITY % 2 == 0) ? 1 : 6,
  localparam int LEFT_BITS    = (LEFT < 2) ? 0 : ((LEFT % 2 == 0) ? 1 : 6),
  localparam int RIGHT_BITS   = (RIGHT < 2) ? 0 : ((RIGHT % 2 == 0) ? 1 : 6),
  localparam int RANDOM_WIDTH = ROOT_BITS + LEFT_BITS + RIGHT_BITS,
  localparam int OUT_WIDTH    = $clog2((LEFT + 1) / 2 + 1) + $clog2(LEFT / 2 + 1)
                              + $clog2((RIGHT + 1) / 2 + 1) + $clog2(RIGHT / 2 + 1)
) (
  input  logic [COUNT_WIDTH-1:0]  count,
  input  logic                    enable,
  input  logic [RANDOM_WIDTH-1:0] random,
  output logic [OUT_WIDTH-1:0]    counts
);

  // random holds the root bits, then the left child's, then the right
  // child's. counts holds the four grandchildren, left first, each as wide
  // as its capacity needs (a grandchild of capacity 0 takes no bits).

  // ==========================================================================
  // Split rules
  // ==========================================================================

  // Every node adds a carry to its left base and takes it from its right
  // base. The carry of an equal split is the odd bit and one random bit, of
  // an unequal split the compare of six random bits with a threshold. With
  // the randomizer disabled both bases are thermometer counts and the carry
  // is zero.

  function automatic int split_left(int capacity, int value, int enabled);
    int left;
    left = (capacity + 1) / 2;
    if (enabled == 0) begin
      return (value < left) ? value : left;
    end
    if (capacity % 2 == 0) begin
      return value / 2;
    end
    return (value * left) / capacity;
  endfunction

  function automatic int split_threshold(int capacity, int value, int enabled);
    int remainder;
    if (enabled == 0 || capacity < 2) begin
      return 0;
    end
    if (capacity % 2 == 0) begin
      return value % 2;
    end
    remainder = (value * ((capacity + 1) / 2)) % capacity;
    return (remainder * 64 + capacity / 2) / capacity;
  endfunction

  function automatic int child_capacity(int side);
    return (side == 0) ? LEFT : RIGHT;
  endfunction

  function automatic int child_count(int side, int value, int enabled, int carry);
    int left_base;
    left_base = split_left(CAPACITY, value, enabled);
    return (side == 0) ? left_base + carry : value - left_base - carry;
  endfunction

  // ==========================================================================
  // Tables
  // ==========================================================================

  // All tables are indexed by {enable, count} and hold 7-bit entries. Both
  // carries are resolved in parallel, so the children's thresholds and the
  // grandchildren are listed for each carry of the nodes above them. Entries
  // for combinations that cannot occur are zero.

  localparam int INDEX_WIDTH = COUNT_WIDTH + 1;
  localparam int ENTRIES     = 2 ** INDEX_WIDTH;

  localparam int ROOT_TABLE       = 0;
  localparam int CHILD_TABLE      = 1;
  localparam int GRANDCHILD_TABLE = 2;

  function automatic int table_entry(int kind, int place, int carry_root, int carry_child, int index);
    int enabled;
    int value;
    int side;
    int child;
    int grandchild_capacity;
    int left_base;
    int result;

    enabled = index >> COUNT_WIDTH;
    value   = index % (1 << COUNT_WIDTH);
    if (value > CAPACITY) begin
      return 0;
    end
    if (kind == ROOT_TABLE) begin
      return split_threshold(CAPACITY, value, enabled);
    end

    side  = (kind == CHILD_TABLE) ? place : place / 2;
    child = child_count(side, value, enabled, carry_root);
    if (child < 0 || child > child_capacity(side)) begin
      return 0;
    end
    if (kind == CHILD_TABLE) begin
      return split_threshold(child_capacity(side), child, enabled);
    end

    if (place % 2 == 0) begin
      grandchild_capacity = (child_capacity(side) + 1) / 2;
    end else begin
      grandchild_capacity = child_capacity(side) / 2;
    end
    if (child_capacity(side) < 2) begin
      result = (place % 2 == 0) ? child : 0;
    end else begin
      left_base = split_left(child_capacity(side), child, enabled);
      result    = (place % 2 == 0) ? left_base + carry_child : child - left_base - carry_child;
    end
    if (result < 0 || result > grandchild_capacity) begin
      return 0;
    end
    return result;
  endfunction

  function automatic logic [ENTRIES*7-1:0] build_table(int kind, int place, int carry_root, int carry_child);
    logic [ENTRIES*7-1:0] table_bits;
    table_bits = '0;
    for (int index = 0; index < ENTRIES; index++) begin
      table_bits[index*7 +: 7] = 7'(table_entry(kind, place, carry_root, carry_child, index));
    end
    return table_bits;
  endfunction

  // ==========================================================================
  // Carries
  // ==========================================================================

  localparam logic [ENTRIES*7-1:0] ROOT_THRESHOLD = build_table(ROOT_TABLE, 0, 0, 0);

  logic [INDEX_WIDTH-1:0] index;
  logic                   carry_root;
  logic [1:0]             carry_child;

  assign index = {enable, count};

  if (ROOT_BITS == 1) begin : g_root_equal
    assign carry_root = ROOT_THRESHOLD[index*7] & random[0];
  end else begin : g_root_unequal
    logic [6:0] root_threshold;

    assign root_threshold = ROOT_THRESHOLD[index*7 +: 7];
    assign carry_root     = {1'b0, random[5:0]} < root_threshold;
  end

  for (genvar side = 0; side < 2; side++) begin : g_child
    localparam int BITS   = (side == 0) ? LEFT_BITS : RIGHT_BITS;
    localparam int OFFSET = (side == 0) ? ROOT_BITS : ROOT_BITS + LEFT_BITS;

    if (BITS == 0) begin : g_leaf
      assign carry_child[side] = 1'b0;
    end else begin : g_split
      localparam logic [ENTRIES*7-1:0] THRESHOLD_0 = build_table(CHILD_TABLE, side, 0, 0);
      localparam logic [ENTRIES*7-1:0] THRESHOLD_1 = build_table(CHILD_TABLE, side, 1, 0);

      logic carry_0;
      logic carry_1;

      if (BITS == 1) begin : g_equal
        assign carry_0 = THRESHOLD_0[index*7] & random[OFFSET];
        assign carry_1 = THRESHOLD_1[index*7] & random[OFFSET];
      end else begin : g_unequal
        logic [6:0] threshold_0;
        logic [6:0] threshold_1;

        assign threshold_0 = THRESHOLD_0[index*7 +: 7];
        assign threshold_1 = THRESHOLD_1[index*7 +: 7];
        assign carry_0     = {1'b0, random[OFFSET +: 6]} < threshold_0;
        assign carry_1     = {1'b0, random[OFFSET +: 6]} < threshold_1;
      end

      assign carry_child[side] = carry_root ? carry_1 : carry_0;
    end
  end

  // ==========================================================================
  // Grandchildren
  // ==========================================================================

  function automatic int grandchild_width(int place);
    int capacity;
    capacity = child_capacity(place / 2);
    return $clog2(((place % 2 == 0) ? (capacity + 1) / 2 : capacity / 2) + 1);
  endfunction

  function automatic int grandchild_offset(int place);
    int offset;
    offset = 0;
    for (int earlier = 0; earlier < place; earlier++) begin
      offset += grandchild_width(earlier);
    end
    return offset;
  endfunction

  for (genvar place = 0; place < 4; place++) begin : g_grandchild
    localparam int WIDTH  = grandchild_width(place);
    localparam int OFFSET = grandchild_offset(place);

    if (WIDTH > 0) begin : g_count
      localparam logic [ENTRIES*7-1:0] COUNT_00 = build_table(GRANDCHILD_TABLE, place, 0, 0);
      localparam logic [ENTRIES*7-1:0] COUNT_01 = build_table(GRANDCHILD_TABLE, place, 0, 1);
      localparam logic [ENTRIES*7-1:0] COUNT_10 = build_table(GRANDCHILD_TABLE, place, 1, 0);
      localparam logic [ENTRIES*7-1:0] COUNT_11 = build_table(GRANDCHILD_TABLE, place, 1, 1);

      logic [WIDTH-1:0] count_0;
      logic [WIDTH-1:0] count_1;

      assign count_0 = carry_child[place / 2] ? COUNT_01[index*7 +: WIDTH] : COUNT_00[index*7 +: WIDTH];
      assign count_1 = carry_child[place / 2] ? COUNT_11[index*7 +: WIDTH] : COUNT_10[index*7 +: WIDTH];

      assign counts[OFFSET +: WIDTH] = carry_root ? count_1 : count_0;
    end
  end

endmodule

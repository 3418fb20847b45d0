// ----------------------------------------------------------------------------
// dem_randomizer_tree.sv  Pipelined split tree over one cell group
// ----------------------------------------------------------------------------

module dem_randomizer_tree #(
  parameter  int CELLS        = 63,
  parameter  int RANDOM_WIDTH = 87,
  localparam int COUNT_WIDTH  = $clog2(CELLS + 1),
  localparam int STAGES       = COUNT_WIDTH / 2
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic [STAGES-1:0]       enable,
  input  logic [RANDOM_WIDTH-1:0] random,
  input  logic [COUNT_WIDTH-1:0]  count,
  output logic [CELLS-1:0]        cells
);

  // ==========================================================================
  // Tree geometry
  // ==========================================================================

  // Nodes are numbered by level and by index within the level, left (lower
  // cells) first. A left child takes the larger half of an odd capacity, so
  // the leaves of the last level are cells 0 to CELLS-1 in index order.
  // The tree has COUNT_WIDTH levels, which must be an even number.

  function automatic int node_capacity(int level, int index);
    int capacity;
    capacity = CELLS;
    for (int depth = level - 1; depth >= 0; depth--) begin
      if (((index >> depth) & 1) == 1) begin
        capacity = capacity / 2;
      end else begin
        capacity = (capacity + 1) / 2;
      end
    end
    return capacity;
  endfunction

  function automatic int node_random_bits(int level, int index);
    int capacity;
    capacity = node_capacity(level, index);
    if (capacity < 2) begin
      return 0;
    end
    return (capacity % 2 == 0) ? 1 : 6;
  endfunction

  // Offset of a node count within its level
  function automatic int count_offset(int level, int index);
    int offset;
    offset = 0;
    for (int node = 0; node < index; node++) begin
      offset += $clog2(node_capacity(level, node) + 1);
    end
    return offset;
  endfunction

  function automatic int level_width(int level);
    return count_offset(level, 1 << level);
  endfunction

  // Random bits go to the split nodes in level order, left to right
  function automatic int random_offset(int level, int index);
    int offset;
    offset = 0;
    for (int upper = 0; upper < level; upper++) begin
      for (int node = 0; node < (1 << upper); node++) begin
        offset += node_random_bits(upper, node);
      end
    end
    for (int node = 0; node < index; node++) begin
      offset += node_random_bits(level, node);
    end
    return offset;
  endfunction

  // ==========================================================================
  // Stages
  // ==========================================================================

  // Each stage splits the registered counts of level 2s down to level 2s+2

  function automatic int stage_offset(int stage);
    int offset;
    offset = 0;
    for (int earlier = 0; earlier < stage; earlier++) begin
      offset += level_width(2 * earlier + 2);
    end
    return offset;
  endfunction

  // Every offset below is a constant, so that a simulator folds it once
  localparam int STAGE_BITS  = stage_offset(STAGES);
  localparam int LEAF_OFFSET = stage_offset(STAGES - 1);

  logic [STAGE_BITS-1:0] stage_count;
  logic [CELLS-1:0]      leaves;

  for (genvar stage = 0; stage < STAGES; stage++) begin : g_stage
    localparam int LEVEL     = 2 * stage;
    localparam int IN_WIDTH  = level_width(LEVEL);
    localparam int OUT_WIDTH = level_width(LEVEL + 2);
    localparam int IN_OFFSET  = (stage == 0) ? 0 : stage_offset(stage - 1);
    localparam int OUT_OFFSET = stage_offset(stage);

    logic [IN_WIDTH-1:0]  node_count;
    logic [OUT_WIDTH-1:0] split_count;
    logic [OUT_WIDTH-1:0] stage_q;

    if (stage == 0) begin : g_first
      assign node_count = count;
    end else begin : g_next
      assign node_count = stage_count[IN_OFFSET +: IN_WIDTH];
    end

    for (genvar index = 0; index < (1 << LEVEL); index++) begin : g_subtree
      localparam int CAPACITY    = node_capacity(LEVEL, index);
      localparam int ROOT_BITS   = node_random_bits(LEVEL, index);
      localparam int CHILD_BITS  = node_random_bits(LEVEL + 1, 2 * index) + node_random_bits(LEVEL + 1, 2 * index + 1);
      localparam int SOURCE      = count_offset(LEVEL, index);
      localparam int TARGET      = count_offset(LEVEL + 2, 4 * index);
      localparam int TARGET_SIZE = count_offset(LEVEL + 2, 4 * index + 4) - TARGET;
      localparam int ROOT_FROM   = random_offset(LEVEL, index);
      localparam int CHILD_FROM  = random_offset(LEVEL + 1, 2 * index);

      dem_split_subtree #(
        .CAPACITY (CAPACITY)
      ) u_split (
        .count  (node_count[SOURCE +: $clog2(CAPACITY + 1)]),
        .enable (enable[stage]),
        .random ({random[CHILD_FROM +: CHILD_BITS], random[ROOT_FROM +: ROOT_BITS]}),
        .counts (split_count[TARGET +: TARGET_SIZE])
      );
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        stage_q <= '0;
      end else begin
        stage_q <= split_count;
      end
    end

    assign stage_count[OUT_OFFSET +: OUT_WIDTH] = stage_q;
  end

  assign leaves = stage_count[LEAF_OFFSET +: CELLS];

  // A tree of four levels carries its leaves through the third stage
  if (STAGES == 3) begin : g_cells
    assign cells = leaves;
  end else begin : g_carry
    logic [CELLS-1:0] cells_q;

    always_ff @(posedge clk) begin
      if (rst) begin
        cells_q <= '0;
      end else begin
        cells_q <= leaves;
      end
    end

    assign cells = cells_q;
  end

endmodule

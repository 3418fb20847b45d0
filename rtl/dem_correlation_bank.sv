// ----------------------------------------------------------------------------
// dem_correlation_bank.sv  Per-cell residual accumulators and drain port
// ----------------------------------------------------------------------------

module dem_correlation_bank (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        res_valid,
  input  logic [15:0] res_data,
  input  logic [77:0] selection,
  input  logic        psum_req,
  input  logic [6:0]  psum_index,
  output logic [23:0] psum_data
);

  localparam int CELLS           = dem_pkg::UNARY_CELLS;
  localparam int WIDTH           = dem_pkg::ACC_BITS;
  localparam int GROUP           = 6;
  localparam int RESIDUAL_COPIES = CELLS / GROUP;

  // ==========================================================================
  // Residual copies
  // ==========================================================================

  // Each copy feeds six accumulators, to avoid one net loading all 78. A
  // copy returns to zero in the cycle after an update, so the accumulators
  // add it unconditionally and a drain alone clears its accumulator.

  logic        update_q;
  logic        residual_clk;
  logic [15:0] residual [RESIDUAL_COPIES];

  always_ff @(posedge clk) begin
    if (rst) begin
      update_q <= 1'b0;
    end else begin
      update_q <= res_valid;
    end
  end

  dem_clock_gate u_residual_gate (
    .clk         (clk),
    .enable      (rst | res_valid | update_q),
    .test_enable (scan_en),
    .gated_clk   (residual_clk)
  );

  for (genvar copy = 0; copy < RESIDUAL_COPIES; copy++) begin : g_residual
    logic [15:0] residual_q;

    always_ff @(posedge residual_clk) begin
      if (rst) begin
        residual_q <= '0;
      end else begin
        residual_q <= res_valid ? res_data : '0;
      end
    end

    assign residual[copy] = residual_q;
  end

  // ==========================================================================
  // Accumulators
  // ==========================================================================

  logic [WIDTH-1:0] accumulator [CELLS];

  for (genvar index = 0; index < CELLS; index++) begin : g_cell
    logic             drain;
    logic             subtract;
    logic             cell_clk;
    logic [WIDTH-1:0] addend;
    logic [WIDTH-1:0] base;
    logic [WIDTH-1:0] accumulator_q;

    assign drain = psum_req & (psum_index == 7'(index));

    // Subtract as the inverted residual plus a carry in
    assign subtract = ~selection[index];
    assign addend   = {{(WIDTH-16){residual[index / GROUP][15]}}, residual[index / GROUP]} ^ {WIDTH{subtract}};
    assign base     = drain ? '0 : accumulator_q;

    dem_clock_gate u_gate (
      .clk         (clk),
      .enable      (rst | update_q | drain),
      .test_enable (scan_en),
      .gated_clk   (cell_clk)
    );

    always_ff @(posedge cell_clk) begin
      if (rst) begin
        accumulator_q <= '0;
      end else begin
        accumulator_q <= base + addend + WIDTH'(subtract);
      end
    end

    assign accumulator[index] = accumulator_q;
  end

  // ==========================================================================
  // Drain read
  // ==========================================================================

  logic             psum_clk;
  logic [WIDTH-1:0] psum_next;

  // Indices past the last cell read as zero
  always_comb begin
    if (psum_index < 7'(CELLS)) begin
      psum_next = accumulator[psum_index];
    end else begin
      psum_next = '0;
    end
  end

  dem_clock_gate u_psum_gate (
    .clk         (clk),
    .enable      (rst | psum_req),
    .test_enable (scan_en),
    .gated_clk   (psum_clk)
  );

  always_ff @(posedge psum_clk) begin
    if (rst) begin
      psum_data <= '0;
    end else begin
      psum_data <= psum_next;
    end
  end

endmodule

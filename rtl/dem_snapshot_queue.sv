// ----------------------------------------------------------------------------
// dem_snapshot_queue.sv  Selection snapshots of captured samples
// ----------------------------------------------------------------------------

module dem_snapshot_queue #(
  parameter  int DEPTH       = dem_pkg::QUEUE_DEPTH,
  localparam int INDEX_WIDTH = $clog2(DEPTH)
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        write_valid,
  input  logic [4:0]  write_tag,
  input  logic [77:0] write_data,
  input  logic        read_valid,
  input  logic [4:0]  read_tag,
  output logic [77:0] read_data
);

  // ==========================================================================
  // Entries
  // ==========================================================================

  logic [77:0] entry [DEPTH];

  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic        entry_clk;
    logic [77:0] entry_q;

    dem_clock_gate u_gate (
      .clk         (clk),
      .enable      (rst | (write_valid & (write_tag == 5'(index)))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (rst) begin
        entry_q <= '0;
      end else begin
        entry_q <= write_data;
      end
    end

    assign entry[index] = entry_q;
  end

  // ==========================================================================
  // Read register
  // ==========================================================================

  logic        read_clk;
  logic [77:0] read_next;

  // Tags past the last entry read as zero
  always_comb begin
    if (read_tag < 5'(DEPTH)) begin
      read_next = entry[read_tag[INDEX_WIDTH-1:0]];
    end else begin
      read_next = '0;
    end
  end

  dem_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (rst | read_valid),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (rst) begin
      read_data <= '0;
    end else begin
      read_data <= read_next;
    end
  end

endmodule

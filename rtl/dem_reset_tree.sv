// ----------------------------------------------------------------------------
// dem_reset_tree.sv  dac_clk reset synchronizer and stage registers
// ----------------------------------------------------------------------------

module dem_reset_tree #(
  parameter int ROWS   = 4,
  parameter int COPIES = 8
) (
  input  logic              clk,
  input  logic              test_mode,
  input  logic              dac_rst_n,
  output logic [ROWS-1:0]   tile_rst_n,
  output logic [COPIES-1:0] core_rst_n
);

  logic synced_rst_n;
  logic core_stage3_q;

  // Stages 1 and 2
  dem_reset_sync u_sync (
    .clk       (clk),
    .test_mode (test_mode),
    .rst_n_in  (dac_rst_n),
    .rst_n_out (synced_rst_n)
  );

  // Stage 3, one copy per tile row and one for the top
  // The tile registers its rst_n pin once more, so the top's own logic needs
  // a stage 4 here to leave reset at the same edge as the tiles.
  always_ff @(posedge clk) begin
    if (!synced_rst_n) begin
      tile_rst_n    <= '0;
      core_stage3_q <= 1'b0;
    end else begin
      tile_rst_n    <= '1;
      core_stage3_q <= 1'b1;
    end
  end

  // Stage 4, one copy per unit group
  always_ff @(posedge clk) begin
    if (!core_stage3_q) begin
      core_rst_n <= '0;
    end else begin
      core_rst_n <= '1;
    end
  end

endmodule

// ----------------------------------------------------------------------------
// dem_randomizer.sv  DEM randomizer, stages T3 to T5
// ----------------------------------------------------------------------------

module dem_randomizer (
  input  logic         clk,
  input  logic         rst,
  input  logic [4:0]   enable,
  input  logic [115:0] random,
  input  logic [5:0]   msb_count,
  input  logic [3:0]   mid_count,
  input  logic [3:0]   lsb,
  input  logic         cap_valid,
  input  logic [4:0]   cap_tag,
  output logic [62:0]  msb_cells,
  output logic [14:0]  mid_cells,
  output logic [3:0]   lsb_out,
  output logic         cap_valid_out,
  output logic [4:0]   cap_tag_out
);

  // ==========================================================================
  // Random bit allocation
  // ==========================================================================

  // All three stages draw on the same vector. T3 takes bits 0 to 25, T4
  // bits 26 to 63 and T5 bits 64 to 115, and within a stage the MSB tree
  // comes before the mid tree.

  logic [86:0] msb_random;
  logic [28:0] mid_random;

  assign msb_random = {random[115:64], random[47:26], random[12:0]};
  assign mid_random = {random[63:48], random[25:13]};

  // ==========================================================================
  // Trees
  // ==========================================================================

  dem_randomizer_tree #(
    .CELLS        (dem_pkg::MSB_CELLS),
    .RANDOM_WIDTH (87)
  ) u_msb_tree (
    .clk    (clk),
    .rst    (rst),
    .enable (enable[2:0]),
    .random (msb_random),
    .count  (msb_count),
    .cells  (msb_cells)
  );

  dem_randomizer_tree #(
    .CELLS        (dem_pkg::MID_CELLS),
    .RANDOM_WIDTH (29)
  ) u_mid_tree (
    .clk    (clk),
    .rst    (rst),
    .enable (enable[4:3]),
    .random (mid_random),
    .count  (mid_count),
    .cells  (mid_cells)
  );

  // ==========================================================================
  // Carried fields
  // ==========================================================================

  logic [2:0] cap_valid_q;
  logic [4:0] cap_tag_q [3];
  logic [3:0] lsb_q [3];

  always_ff @(posedge clk) begin
    if (rst) begin
      cap_valid_q <= '0;
      for (int stage = 0; stage < 3; stage++) begin
        cap_tag_q[stage] <= '0;
        lsb_q[stage]     <= '0;
      end
    end else begin
      cap_valid_q  <= {cap_valid_q[1:0], cap_valid};
      cap_tag_q[0] <= cap_tag;
      lsb_q[0]     <= lsb;
      for (int stage = 1; stage < 3; stage++) begin
        cap_tag_q[stage] <= cap_tag_q[stage-1];
        lsb_q[stage]     <= lsb_q[stage-1];
      end
    end
  end

  assign lsb_out       = lsb_q[2];
  assign cap_valid_out = cap_valid_q[2];
  assign cap_tag_out   = cap_tag_q[2];

endmodule

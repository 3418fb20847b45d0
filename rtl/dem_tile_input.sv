// ----------------------------------------------------------------------------
// dem_tile_input.sv  Input registers of the tile, stage T1
// ----------------------------------------------------------------------------

module dem_tile_input (
  input  logic        clk,
  input  logic        rst,
  input  logic        sample_valid,
  input  logic [13:0] sample_code,
  input  logic        cap_valid,
  input  logic [4:0]  cap_tag,
  input  logic        dem_enable,
  input  logic        res_valid,
  input  logic [4:0]  res_tag,
  input  logic [15:0] res_data,
  input  logic        psum_req,
  input  logic [6:0]  psum_index,
  output logic        sample_valid_q,
  output logic [13:0] sample_code_q,
  output logic        cap_valid_q,
  output logic [4:0]  cap_tag_q,
  output logic [4:0]  enable_q,
  output logic        res_valid_q,
  output logic [4:0]  res_tag_q,
  output logic [15:0] res_data_q,
  output logic        psum_req_q,
  output logic [6:0]  psum_index_q
);

  // dem_enable is registered once for each stage of each randomizer tree
  // to split its load. All five copies hold the same value.

  always_ff @(posedge clk) begin
    if (rst) begin
      sample_valid_q <= 1'b0;
      sample_code_q  <= '0;
      cap_valid_q    <= 1'b0;
      cap_tag_q      <= '0;
      enable_q       <= '0;
      res_valid_q    <= 1'b0;
      res_tag_q      <= '0;
      res_data_q     <= '0;
      psum_req_q     <= 1'b0;
      psum_index_q   <= '0;
    end else begin
      sample_valid_q <= sample_valid;
      sample_code_q  <= sample_code;
      cap_valid_q    <= cap_valid;
      cap_tag_q      <= cap_tag;
      enable_q       <= {5{dem_enable}};
      res_valid_q    <= res_valid;
      res_tag_q      <= res_tag;
      res_data_q     <= res_data;
      psum_req_q     <= psum_req;
      psum_index_q   <= psum_index;
    end
  end

endmodule

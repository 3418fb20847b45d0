// ----------------------------------------------------------------------------
// dem_in_regs.sv  Sample and feedback port registers
// ----------------------------------------------------------------------------

module dem_in_regs (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         sample_valid,
  input  logic [111:0] sample_data,
  input  logic         fb_valid,
  input  logic [5:0]   fb_tag,
  input  logic [127:0] fb_data,
  output logic         sample_valid_q,
  output logic [111:0] sample_data_q,
  output logic         fb_valid_q,
  output logic [5:0]   fb_tag_q,
  output logic [127:0] fb_data_q
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sample_valid_q <= 1'b0;
      sample_data_q  <= '0;
      fb_valid_q     <= 1'b0;
      fb_tag_q       <= '0;
      fb_data_q      <= '0;
    end else begin
      sample_valid_q <= sample_valid;
      sample_data_q  <= sample_data;
      fb_valid_q     <= fb_valid;
      fb_tag_q       <= fb_tag;
      fb_data_q      <= fb_data;
    end
  end

endmodule

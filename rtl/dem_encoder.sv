// ----------------------------------------------------------------------------
// dem_encoder.sv  Segmentation encoder, stage T2
// ----------------------------------------------------------------------------

module dem_encoder (
  input  logic        clk,
  input  logic        rst,
  input  logic        sample_valid,
  input  logic [13:0] sample_code,
  input  logic        cap_valid,
  input  logic [4:0]  cap_tag,
  output logic [5:0]  msb_count,
  output logic [3:0]  mid_count,
  output logic [3:0]  lsb,
  output logic        cap_valid_out,
  output logic [4:0]  cap_tag_out
);

  // An invalid cycle repeats the last valid code, which the randomizer
  // then reselects. The held code starts at midscale.
  localparam logic [13:0] MIDSCALE = 14'd8192;

  logic [13:0] held_code_q;
  logic [13:0] code;

  assign code = sample_valid ? sample_code : held_code_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      held_code_q <= MIDSCALE;
    end else if (sample_valid) begin
      held_code_q <= sample_code;
    end
  end

  // Segments and capture marker, which only counts with a valid word
  always_ff @(posedge clk) begin
    if (rst) begin
      msb_count     <= '0;
      mid_count     <= '0;
      lsb           <= '0;
      cap_valid_out <= 1'b0;
      cap_tag_out   <= '0;
    end else begin
      msb_count     <= code[13:8];
      mid_count     <= code[7:4];
      lsb           <= code[3:0];
      cap_valid_out <= cap_valid & sample_valid;
      cap_tag_out   <= cap_tag;
    end
  end

endmodule

// ----------------------------------------------------------------------------
// dem_residual.sv  Residual unit with one shared pipelined multiplier
// ----------------------------------------------------------------------------

module dem_residual (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [15:0]  gain,

  // Accepted feedback
  input  logic         start,
  input  logic [4:0]   start_tag,
  input  logic [111:0] code_word,
  input  logic [127:0] obs_word,

  // To the tiles
  output logic         res_valid,
  output logic [4:0]   res_tag,
  output logic [127:0] res_data
);

  // ==========================================================================
  // Held operands
  // ==========================================================================

  logic [111:0] code_q;
  logic [127:0] obs_q;
  logic [3:1]   digit_select_q [8];
  logic [4:0]   tag_q;
  logic         seq_active_q;
  logic [2:0]   seq_phase_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      code_q       <= '0;
      obs_q        <= '0;
      for (int d = 0; d < 8; d++) begin
        digit_select_q[d] <= '0;
      end
      tag_q        <= '0;
      seq_active_q <= 1'b0;
      seq_phase_q  <= '0;
    end else begin
      if (start) begin
        code_q <= code_word;
        obs_q  <= obs_word;
        for (int d = 0; d < 8; d++) begin
          digit_select_q[d] <= {gain[2*d +: 2] == 2'd3, gain[2*d +: 2] == 2'd2, gain[2*d +: 2] == 2'd1};
        end
        tag_q  <= start_tag;
      end
      if (start) begin
        seq_active_q <= 1'b1;
      end else if (seq_phase_q == 3'd7) begin
        seq_active_q <= 1'b0;
      end
      if (seq_active_q) begin
        seq_phase_q <= seq_phase_q + 3'd1;
      end
    end
  end

  // ==========================================================================
  // Stage 0: phase select
  // ==========================================================================

  logic [13:0] phase_code;
  logic [15:0] phase_obs;

  always_comb begin
    phase_code = '0;
    phase_obs  = '0;
    for (int p = 0; p < 8; p++) begin
      if (seq_phase_q == 3'(p)) begin
        phase_code = code_q[14*p +: 14];
        phase_obs  = obs_q[16*p +: 16];
      end
    end
  end

  logic               s0_valid_q;
  logic [2:0]         s0_phase_q;
  logic signed [13:0] s0_code_q;
  logic signed [15:0] s0_triple_q;
  logic signed [15:0] s0_obs_q;
  logic signed [13:0] signed_code;

  // Offset binary to two's complement
  assign signed_code = {!phase_code[13], phase_code[12:0]};

  // The triple feeds the radix-4 digit select of stage 1
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s0_valid_q  <= 1'b0;
      s0_phase_q  <= '0;
      s0_code_q   <= '0;
      s0_triple_q <= '0;
      s0_obs_q    <= '0;
    end else begin
      s0_valid_q  <= seq_active_q;
      s0_phase_q  <= seq_phase_q;
      s0_code_q   <= signed_code;
      s0_triple_q <= 16'(signed_code) + (16'(signed_code) <<< 1);
      s0_obs_q    <= phase_obs;
    end
  end

  // ==========================================================================
  // Stage 1: four partial products, one per gain nibble
  // ==========================================================================

  // Code times one radix-4 digit of the gain, the digit held one-hot
  function automatic logic signed [15:0] digit_product(logic [3:1] select, logic signed [13:0] code, logic signed [15:0] triple);
    logic signed [15:0] product;
    product = '0;
    if (select[1]) begin
      product = 16'(code);
    end
    if (select[2]) begin
      product = 16'(code) <<< 1;
    end
    if (select[3]) begin
      product = triple;
    end
    return product;
  endfunction

  logic signed [15:0] low_digit [4];
  logic signed [15:0] high_digit [4];

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      low_digit[k]  = digit_product(digit_select_q[2*k], s0_code_q, s0_triple_q);
      high_digit[k] = digit_product(digit_select_q[2*k+1], s0_code_q, s0_triple_q);
    end
  end

  logic               s1_valid_q;
  logic [2:0]         s1_phase_q;
  logic signed [15:0] s1_obs_q;
  logic signed [17:0] s1_part_q [4];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid_q <= 1'b0;
      s1_phase_q <= '0;
      s1_obs_q   <= '0;
      for (int k = 0; k < 4; k++) begin
        s1_part_q[k] <= '0;
      end
    end else begin
      s1_valid_q <= s0_valid_q;
      s1_phase_q <= s0_phase_q;
      s1_obs_q   <= s0_obs_q;
      for (int k = 0; k < 4; k++) begin
        s1_part_q[k] <= 18'(low_digit[k]) + (18'(high_digit[k]) <<< 2);
      end
    end
  end

  // ==========================================================================
  // Stage 2: pairwise sums
  // ==========================================================================

  logic               s2_valid_q;
  logic [2:0]         s2_phase_q;
  logic signed [15:0] s2_obs_q;
  logic signed [21:0] s2_low_q;
  logic signed [21:0] s2_high_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_valid_q <= 1'b0;
      s2_phase_q <= '0;
      s2_obs_q   <= '0;
      s2_low_q   <= '0;
      s2_high_q  <= '0;
    end else begin
      s2_valid_q <= s1_valid_q;
      s2_phase_q <= s1_phase_q;
      s2_obs_q   <= s1_obs_q;
      s2_low_q   <= 22'(s1_part_q[0]) + (22'(s1_part_q[1]) <<< 4);
      s2_high_q  <= 22'(s1_part_q[2]) + (22'(s1_part_q[3]) <<< 4);
    end
  end

  // ==========================================================================
  // Stage 3: full product, kept as the floor of product / 2^14
  // ==========================================================================

  logic               s3_valid_q;
  logic [2:0]         s3_phase_q;
  logic signed [15:0] s3_obs_q;
  logic signed [16:0] s3_scaled_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s3_valid_q   <= 1'b0;
      s3_phase_q   <= '0;
      s3_obs_q     <= '0;
      s3_scaled_q  <= '0;
    end else begin
      s3_valid_q   <= s2_valid_q;
      s3_phase_q   <= s2_phase_q;
      s3_obs_q     <= s2_obs_q;
      s3_scaled_q  <= 17'((31'(s2_low_q) + (31'(s2_high_q) <<< 8)) >>> 14);
    end
  end

  // ==========================================================================
  // Stage 4: subtract and saturate
  // ==========================================================================

  logic signed [17:0] difference;
  logic signed [15:0] residual;

  assign difference = 18'(s3_obs_q) - 18'(s3_scaled_q);

  always_comb begin
    if (difference > 18'sd32767) begin
      residual = 16'sh7fff;
    end else if (difference < -18'sd32768) begin
      residual = 16'sh8000;
    end else begin
      residual = difference[15:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
      res_tag   <= '0;
      res_data  <= '0;
    end else begin
      res_valid <= s3_valid_q && (s3_phase_q == 3'd7);
      res_tag   <= tag_q;
      for (int p = 0; p < 8; p++) begin
        if (s3_valid_q && (s3_phase_q == 3'(p))) begin
          res_data[16*p +: 16] <= residual;
        end
      end
    end
  end

endmodule

// ----------------------------------------------------------------------------
// dem_engine.sv  Accumulate engine of one tile row
// ----------------------------------------------------------------------------

module dem_engine (
  input  logic        clk,
  input  logic        rst_n,

  // Drain control
  input  logic        drain_start,
  input  logic        drain_restart,
  output logic        drain_busy,

  // Tiles of the row
  output logic        psum_req_even,
  output logic        psum_req_odd,
  output logic [6:0]  psum_index,
  input  logic [23:0] psum_data_even,
  input  logic [23:0] psum_data_odd,

  // SRAM functional port
  output logic        sram_ce,
  output logic        sram_we,
  output logic [7:0]  sram_addr,
  output logic [31:0] sram_wdata,
  input  logic [31:0] sram_rdata,

  // Window reads
  input  logic        window_req,
  input  logic [7:0]  window_addr,
  output logic        window_ack,
  output logic [31:0] window_data
);

  localparam logic [6:0] LAST_CELL = 7'd77;

  // ==========================================================================
  // Slot planning
  // ==========================================================================

  // Read slots fall on even beats and write slots on odd beats. Each even beat
  // plans the read two cycles ahead, so that psum_req reaches the tile one
  // cycle before the SRAM read and both results arrive together.
  logic       beat_q;
  logic       draining_q;
  logic       restart_q;
  logic       word_phase_q;
  logic [6:0] word_cell_q;
  logic       window_taken_q;
  logic       take_window;
  logic       take_drain;
  logic       last_word;

  assign take_window = !beat_q && window_req && !window_taken_q;
  assign take_drain  = !beat_q && !take_window && draining_q;
  assign last_word   = word_phase_q && (word_cell_q == LAST_CELL);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_q         <= 1'b0;
      draining_q     <= 1'b0;
      restart_q      <= 1'b0;
      word_phase_q   <= 1'b0;
      word_cell_q    <= '0;
      window_taken_q <= 1'b0;
    end else begin
      beat_q <= !beat_q;

      // Word counter
      if (drain_start) begin
        draining_q   <= 1'b1;
        restart_q    <= drain_restart;
        word_phase_q <= 1'b0;
        word_cell_q  <= '0;
      end else if (take_drain) begin
        if (last_word) begin
          draining_q <= 1'b0;
        end
        if (word_cell_q == LAST_CELL) begin
          word_phase_q <= 1'b1;
          word_cell_q  <= '0;
        end else begin
          word_cell_q <= word_cell_q + 7'd1;
        end
      end

      // One slot per window request, until the request drops
      if (take_window) begin
        window_taken_q <= 1'b1;
      end else if (!window_req) begin
        window_taken_q <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Slot pipeline
  // ==========================================================================

  logic        plan_drain_q;
  logic        plan_window_q;
  logic [7:0]  plan_addr_q;
  logic        read_drain_q;
  logic        read_window_q;
  logic [7:0]  read_addr_q;
  logic        return_drain_q;
  logic        return_window_q;
  logic [7:0]  return_addr_q;
  logic        low_drain_q;
  logic [7:0]  low_addr_q;
  logic        high_drain_q;
  logic [7:0]  high_addr_q;
  logic        sum_drain_q;
  logic [7:0]  sum_addr_q;
  logic [31:0] rdata_q;
  logic [23:0] psum_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      plan_drain_q    <= 1'b0;
      plan_window_q   <= 1'b0;
      plan_addr_q     <= '0;
      psum_req_even   <= 1'b0;
      psum_req_odd    <= 1'b0;
      psum_index      <= '0;
      read_drain_q    <= 1'b0;
      read_window_q   <= 1'b0;
      read_addr_q     <= '0;
      return_drain_q  <= 1'b0;
      return_window_q <= 1'b0;
      return_addr_q   <= '0;
      low_drain_q     <= 1'b0;
      low_addr_q      <= '0;
      high_drain_q    <= 1'b0;
      high_addr_q     <= '0;
      sum_drain_q     <= 1'b0;
      sum_addr_q      <= '0;
      rdata_q         <= '0;
      psum_q          <= '0;
      window_ack      <= 1'b0;
    end else begin
      // Plan
      plan_drain_q  <= take_drain;
      plan_window_q <= take_window;
      if (take_window) begin
        plan_addr_q <= window_addr;
      end else begin
        plan_addr_q <= {word_phase_q, word_cell_q};
      end
      psum_req_even <= take_drain && !word_phase_q;
      psum_req_odd  <= take_drain && word_phase_q;
      psum_index    <= word_cell_q;

      // SRAM read
      read_drain_q  <= plan_drain_q;
      read_window_q <= plan_window_q;
      read_addr_q   <= plan_addr_q;

      // Read data and partial sum arrive
      return_drain_q  <= read_drain_q;
      return_window_q <= read_window_q;
      return_addr_q   <= read_addr_q;

      // Add in two halves
      low_drain_q  <= return_drain_q;
      low_addr_q   <= return_addr_q;
      high_drain_q <= low_drain_q;
      high_addr_q  <= low_addr_q;
      sum_drain_q  <= high_drain_q;
      sum_addr_q   <= high_addr_q;
      rdata_q     <= sram_rdata;
      if (return_addr_q[7]) begin
        psum_q <= psum_data_odd;
      end else begin
        psum_q <= psum_data_even;
      end
      window_ack <= return_window_q;
    end
  end

  assign window_data = rdata_q;

  // ==========================================================================
  // Saturating add
  // ==========================================================================

  // The 32-bit add is split at bit 16 over two cycles and the sum is held one
  // more cycle, so that the write falls on an odd beat. A restart adds the
  // partial sum to zero instead of the stored word.
  logic [31:0] stored_word;
  logic [16:0] low_sum;
  logic [15:0] low_sum_q;
  logic        low_carry_q;
  logic [15:0] high_word_q;
  logic [7:0]  high_psum_q;
  logic [15:0] high_psum;
  logic [15:0] high_sum;
  logic        overflow;
  logic [31:0] sum_word;
  logic [31:0] sum_word_q;

  assign stored_word = restart_q ? 32'd0 : rdata_q;
  assign low_sum     = {1'b0, stored_word[15:0]} + {1'b0, psum_q[15:0]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      low_sum_q   <= '0;
      low_carry_q <= 1'b0;
      high_word_q <= '0;
      high_psum_q <= '0;
    end else begin
      low_sum_q   <= low_sum[15:0];
      low_carry_q <= low_sum[16];
      high_word_q <= stored_word[31:16];
      high_psum_q <= psum_q[23:16];
    end
  end

  assign high_psum = 16'($signed(high_psum_q));
  assign high_sum  = high_word_q + high_psum + 16'(low_carry_q);
  assign overflow  = (high_word_q[15] == high_psum[15]) && (high_sum[15] != high_word_q[15]);

  always_comb begin
    if (overflow) begin
      sum_word = high_word_q[15] ? 32'h8000_0000 : 32'h7fff_ffff;
    end else begin
      sum_word = {high_sum, low_sum_q};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum_word_q <= '0;
    end else begin
      sum_word_q <= sum_word;
    end
  end

  // ==========================================================================
  // SRAM port
  // ==========================================================================

  // Reads are loaded on odd cycles and writes on even ones, so the two never
  // meet.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sram_ce    <= 1'b0;
      sram_we    <= 1'b0;
      sram_addr  <= '0;
      sram_wdata <= '0;
    end else begin
      sram_wdata <= sum_word_q;
      if (plan_drain_q || plan_window_q) begin
        sram_ce   <= 1'b1;
        sram_we   <= 1'b0;
        sram_addr <= plan_addr_q;
      end else if (sum_drain_q) begin
        sram_ce   <= 1'b1;
        sram_we   <= 1'b1;
        sram_addr <= sum_addr_q;
      end else begin
        sram_ce   <= 1'b0;
        sram_we   <= 1'b0;
      end
    end
  end

  // Registered so that drain control in the register file sees a short path.
  // drain_start sets it at once, because the word counter only starts then.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_busy <= 1'b0;
    end else begin
      drain_busy <= drain_start || draining_q || plan_drain_q || read_drain_q || return_drain_q || low_drain_q || high_drain_q || sum_drain_q || (sram_ce && sram_we);
    end
  end

endmodule

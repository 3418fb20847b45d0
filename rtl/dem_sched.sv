// ----------------------------------------------------------------------------
// dem_sched.sv  Capture scheduler, tag bookkeeping and code store
// ----------------------------------------------------------------------------

module dem_sched
  import dem_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Configuration
  input  logic         capture_enable,
  input  logic [15:0]  capture_period,

  // Input registers
  input  logic         sample_valid,
  input  logic [111:0] sample_data,
  input  logic         fb_valid,
  input  logic [5:0]   fb_tag,

  // Capture to the tiles
  output logic         cap_valid,
  output logic [4:0]   cap_tag,

  // Feedback to the residual unit
  output logic         fb_accept,
  output logic         fb_drop,
  output logic [4:0]   fb_index,
  output logic [111:0] code_word,

  // Feedback observation
  output logic [3:0]   fb_causes,
  output logic [10:0]  fb_round_trip,

  // Residual as driven to the tiles
  input  logic         res_valid,
  input  logic [4:0]   res_tag,

  // Capture marker, aligned with the selection word
  output logic         capture_out,
  output logic [5:0]   capture_out_tag,

  // Status
  output logic [4:0]   busy_count
);

  localparam int DEPTH      = QUEUE_DEPTH;
  localparam int LIFE       = DEPTH * 32 + 7;
  localparam int QUIET      = DEPTH * 32 + 16;
  localparam int MARK_DELAY = 6;

  // ==========================================================================
  // State
  // ==========================================================================

  logic             armed_q;
  logic [4:0]       cap_tag_q;
  logic [DEPTH-1:0] busy_q;
  logic [DEPTH-1:0] outstanding_q;
  logic [DEPTH-1:0] gen_q;
  logic [9:0]       timer_q [DEPTH];
  logic [DEPTH-1:0] expiring_q;
  logic [15:0]      elapsed_q;
  logic [15:0]      period_limit_q;
  logic [9:0]       quiet_q;
  logic [5:0]       fb_gap_q;
  logic             res_seen_q;
  logic [4:0]       res_seen_tag_q;
  logic [111:0]     store_word [DEPTH];

  logic             issue;
  logic             spacing_ok;
  logic [DEPTH-1:0] issue_hit;
  logic [DEPTH-1:0] accept_hit;
  logic [DEPTH-1:0] retire_hit;
  logic [DEPTH-1:0] release_hit;
  logic [DEPTH-1:0] free_next;
  logic [4:0]       lowest_free;
  logic             due_next;
  logic             armed_next;
  logic             issue_gen;

  // ==========================================================================
  // Issue and feedback decisions
  // ==========================================================================

  // The tiles need cap_valid with the sample word, which is only known at the
  // input register, so the registered decision is qualified here by one gate.
  assign issue      = sample_valid && armed_q;
  assign cap_valid  = issue;
  assign cap_tag    = cap_tag_q;
  assign spacing_ok = fb_gap_q[5];

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      issue_hit[i]   = issue && (cap_tag_q == 5'(i));
      accept_hit[i]  = fb_valid && spacing_ok && (fb_tag[4:0] == 5'(i)) && outstanding_q[i] && (gen_q[i] == fb_tag[5]);
      retire_hit[i]  = expiring_q[i] && !accept_hit[i];
      release_hit[i] = res_seen_q && (res_seen_tag_q == 5'(i));
    end
  end

  assign fb_accept = |accept_hit;
  assign fb_drop   = fb_valid && !fb_accept;
  assign fb_index  = fb_tag[4:0];

  // ==========================================================================
  // Drop causes and round trip
  // ==========================================================================
  // Bits 0 to 2 tell apart index, outstanding and generation, and bit 3 is
  // the spacing, which can fail alongside any of them. A late feedback finds
  // its tag retired (bit 1) or captured again (bit 2). The timer of the tag
  // gives R, because it is loaded with LIFE seven cycles ahead of R = -7.

  logic       index_low;
  logic       outstanding_sel;
  logic       gen_sel;
  logic [9:0] timer_sel;

  always_comb begin
    outstanding_sel = 1'b0;
    gen_sel         = 1'b0;
    timer_sel       = '0;
    for (int i = 0; i < DEPTH; i++) begin
      if (fb_tag[4:0] == 5'(i)) begin
        outstanding_sel = outstanding_q[i];
        gen_sel         = gen_q[i];
        timer_sel       = timer_q[i];
      end
    end
  end

  assign index_low     = (fb_tag[4:0] < 5'(DEPTH));
  assign fb_causes[0]  = fb_valid && !index_low;
  assign fb_causes[1]  = fb_valid && index_low && !outstanding_sel;
  assign fb_causes[2]  = fb_valid && index_low && outstanding_sel && (gen_sel != fb_tag[5]);
  assign fb_causes[3]  = fb_valid && !spacing_ok;
  assign fb_round_trip = 11'(DEPTH * 32) - {1'b0, timer_sel};

  // Next cycle's free tags
  // A tag issued this cycle is left out, because an issue clears due_next and
  // the next cycle cannot issue whatever cap_tag then holds.
  assign free_next = ~(busy_q & ~release_hit & ~retire_hit);

  always_comb begin
    lowest_free = '0;
    for (int i = DEPTH - 1; i >= 0; i--) begin
      if (free_next[i]) begin
        lowest_free = 5'(i);
      end
    end
  end

  assign due_next   = !issue && (elapsed_q >= period_limit_q);
  assign armed_next = due_next && capture_enable && (quiet_q == '0) && (|free_next);

  // ==========================================================================
  // Tag state
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed_q       <= 1'b0;
      cap_tag_q     <= '0;
      busy_q        <= '0;
      outstanding_q <= '0;
      gen_q         <= '0;
      expiring_q    <= '0;
      for (int i = 0; i < DEPTH; i++) begin
        timer_q[i] <= '0;
      end
    end else begin
      armed_q   <= armed_next;
      cap_tag_q <= lowest_free;
      for (int i = 0; i < DEPTH; i++) begin
        if (issue_hit[i]) begin
          busy_q[i]        <= 1'b1;
          outstanding_q[i] <= 1'b1;
          gen_q[i]         <= !gen_q[i];
          timer_q[i]       <= 10'(LIFE);
        end else begin
          if (release_hit[i] || retire_hit[i]) begin
            busy_q[i] <= 1'b0;
          end
          if (accept_hit[i] || retire_hit[i]) begin
            outstanding_q[i] <= 1'b0;
          end
          if (outstanding_q[i] && (timer_q[i] != '0)) begin
            timer_q[i] <= timer_q[i] - 10'd1;
          end
        end

        // Last outstanding cycle, registered a cycle early to keep the timer
        // compare off the path to cap_tag
        expiring_q[i] <= !issue_hit[i] && outstanding_q[i] && !accept_hit[i] && (timer_q[i] == 10'd1);
      end
    end
  end

  // ==========================================================================
  // Timers
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      elapsed_q      <= '1;
      period_limit_q <= 16'd31;
      quiet_q        <= 10'(QUIET);
      fb_gap_q       <= 6'd32;
      res_seen_q     <= 1'b0;
      res_seen_tag_q <= '0;
    end else begin
      // Capture spacing
      if (issue) begin
        elapsed_q <= 16'd1;
      end else if (elapsed_q != '1) begin
        elapsed_q <= elapsed_q + 16'd1;
      end
      if (capture_period < 16'd32) begin
        period_limit_q <= 16'd31;
      end else begin
        period_limit_q <= capture_period - 16'd1;
      end

      // Quiet period after reset
      if (quiet_q != '0) begin
        quiet_q <= quiet_q - 10'd1;
      end

      // Feedback spacing
      if (fb_accept) begin
        fb_gap_q <= 6'd1;
      end else if (!spacing_ok) begin
        fb_gap_q <= fb_gap_q + 6'd1;
      end

      // Snapshot read by the tiles one cycle after res_valid
      res_seen_q     <= res_valid;
      res_seen_tag_q <= res_tag;
    end
  end

  // ==========================================================================
  // Code store
  // ==========================================================================

  for (genvar i = 0; i < DEPTH; i++) begin : g_store
    logic         store_clk;
    logic [111:0] entry_q;

    // The gate also opens during reset so that the entry clears
    dem_clock_gate u_gate (
      .clk         (clk),
      .enable      (issue_hit[i] || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (store_clk)
    );

    always_ff @(posedge store_clk) begin
      if (!rst_n) begin
        entry_q <= '0;
      end else begin
        entry_q <= sample_data;
      end
    end

    assign store_word[i] = entry_q;
  end

  always_comb begin
    code_word = '0;
    for (int i = 0; i < DEPTH; i++) begin
      if (fb_tag[4:0] == 5'(i)) begin
        code_word = store_word[i];
      end
    end
  end

  // ==========================================================================
  // Capture marker delay
  // ==========================================================================

  logic [MARK_DELAY-1:0] mark_valid_q;
  logic [5:0]            mark_tag_q [MARK_DELAY];

  always_comb begin
    issue_gen = 1'b0;
    for (int i = 0; i < DEPTH; i++) begin
      if (cap_tag_q == 5'(i)) begin
        issue_gen = !gen_q[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mark_valid_q <= '0;
      for (int k = 0; k < MARK_DELAY; k++) begin
        mark_tag_q[k] <= '0;
      end
    end else begin
      mark_valid_q  <= {mark_valid_q[MARK_DELAY-2:0], issue};
      if (issue) begin
        mark_tag_q[0] <= {issue_gen, cap_tag_q};
      end else begin
        mark_tag_q[0] <= '0;
      end
      for (int k = 1; k < MARK_DELAY; k++) begin
        mark_tag_q[k] <= mark_tag_q[k-1];
      end
    end
  end

  assign capture_out     = mark_valid_q[MARK_DELAY-1];
  assign capture_out_tag = mark_tag_q[MARK_DELAY-1];

  // ==========================================================================
  // Busy tag count
  // ==========================================================================

  logic [4:0] busy_sum;

  always_comb begin
    busy_sum = '0;
    for (int i = 0; i < DEPTH; i++) begin
      busy_sum = busy_sum + 5'(busy_q[i]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy_count <= '0;
    end else begin
      busy_count <= busy_sum;
    end
  end

endmodule

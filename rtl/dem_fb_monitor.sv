// ----------------------------------------------------------------------------
// dem_fb_monitor.sv  Feedback round trip and drop cause registers
// ----------------------------------------------------------------------------

module dem_fb_monitor (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Feedback decision of the scheduler
  input  logic        fb_accept,
  input  logic        fb_drop,
  input  logic [3:0]  fb_causes,
  input  logic [10:0] fb_round_trip,

  // Register writes
  input  logic        clear_max,
  input  logic        clear_flags,
  input  logic [3:0]  clear_mask,

  // Register values
  output logic [10:0] round_trip_last,
  output logic [10:0] round_trip_max,
  output logic [3:0]  drop_flags,
  output logic [3:0]  drop_last
);

  // Read value of a round trip field with no accepted feedback
  localparam logic [10:0] NO_ROUND_TRIP = -11'sd8;

  // ==========================================================================
  // Capture stage
  // ==========================================================================

  logic        accept_q;
  logic        drop_q;
  logic        capture_clk;
  logic [3:0]  causes_q;
  logic [10:0] round_trip_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accept_q <= 1'b0;
      drop_q   <= 1'b0;
    end else begin
      accept_q <= fb_accept;
      drop_q   <= fb_drop;
    end
  end

  dem_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (fb_accept || fb_drop || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    if (!rst_n) begin
      causes_q     <= '0;
      round_trip_q <= NO_ROUND_TRIP;
    end else begin
      causes_q     <= fb_causes;
      round_trip_q <= fb_round_trip;
    end
  end

  // ==========================================================================
  // Round trip
  // ==========================================================================

  logic round_trip_clk;
  logic new_max;

  assign new_max = accept_q && ($signed(round_trip_q) > $signed(round_trip_max));

  dem_clock_gate u_round_trip_gate (
    .clk         (clk),
    .enable      (accept_q || clear_max || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (round_trip_clk)
  );

  // A clear in the cycle of an accepted feedback keeps that feedback's R.
  always_ff @(posedge round_trip_clk) begin
    if (!rst_n) begin
      round_trip_last <= NO_ROUND_TRIP;
      round_trip_max  <= NO_ROUND_TRIP;
    end else begin
      if (accept_q) begin
        round_trip_last <= round_trip_q;
      end
      if (clear_max) begin
        round_trip_max <= accept_q ? round_trip_q : NO_ROUND_TRIP;
      end else if (new_max) begin
        round_trip_max <= round_trip_q;
      end
    end
  end

  // ==========================================================================
  // Drop causes
  // ==========================================================================

  logic cause_clk;

  dem_clock_gate u_cause_gate (
    .clk         (clk),
    .enable      (drop_q || clear_flags || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (cause_clk)
  );

  // A drop in the cycle of a clear sets its flags again.
  always_ff @(posedge cause_clk) begin
    if (!rst_n) begin
      drop_flags <= '0;
      drop_last  <= '0;
    end else begin
      if (clear_flags) begin
        drop_flags <= (drop_flags & ~clear_mask) | (drop_q ? causes_q : 4'd0);
      end else if (drop_q) begin
        drop_flags <= drop_flags | causes_q;
      end
      if (drop_q) begin
        drop_last <= causes_q;
      end
    end
  end

endmodule

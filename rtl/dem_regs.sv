// ----------------------------------------------------------------------------
// dem_regs.sv  dac_clk register file, drain control and SRAM window
// ----------------------------------------------------------------------------

module dem_regs (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Register interface from the crossing
  input  logic         acc_valid,
  input  logic         acc_write,
  input  logic [15:0]  acc_addr,
  input  logic [31:0]  acc_wdata,
  output logic         acc_done,
  output logic [31:0]  acc_rdata,
  output logic         acc_err,

  // Configuration
  output logic         dem_enable,
  output logic         capture_enable,
  output logic [15:0]  capture_period,
  output logic [15:0]  gain,

  // Events and status
  input  logic         fb_accept,
  input  logic         fb_drop,
  input  logic [3:0]   fb_causes,
  input  logic [10:0]  fb_round_trip,
  input  logic         capture,
  input  logic [4:0]   busy_count,
  input  logic         bist_sel,

  // Drains
  output logic         drain_start,
  output logic         drain_restart,
  input  logic [3:0]   drain_busy,

  // SRAM window
  output logic [3:0]   window_req,
  output logic [7:0]   window_addr,
  input  logic [3:0]   window_ack,
  input  logic [127:0] window_data
);

  localparam logic [15:0] ADDR_ID             = 16'h0000;
  localparam logic [15:0] ADDR_CONTROL        = 16'h0004;
  localparam logic [15:0] ADDR_CAPTURE_PERIOD = 16'h0008;
  localparam logic [15:0] ADDR_DRAIN_COUNT    = 16'h000c;
  localparam logic [15:0] ADDR_GAIN           = 16'h0010;
  localparam logic [15:0] ADDR_STATUS         = 16'h0014;
  localparam logic [15:0] ADDR_FB_ACCEPTED    = 16'h0018;
  localparam logic [15:0] ADDR_FB_DROPPED     = 16'h001c;
  localparam logic [15:0] ADDR_CAPTURES       = 16'h0020;
  localparam logic [15:0] ADDR_DRAINS         = 16'h0024;
  localparam logic [15:0] ADDR_FB_ROUND_TRIP  = 16'h0028;
  localparam logic [15:0] ADDR_FB_ROUND_MAX   = 16'h002c;
  localparam logic [15:0] ADDR_FB_DROP_CAUSE  = 16'h0030;

  localparam logic [31:0] ID_VALUE = 32'h4445_4d31;
  localparam logic [6:0]  CELLS    = 7'd78;

  // ==========================================================================
  // Registers and counters
  // ==========================================================================

  logic [7:0]  drain_count;
  logic        restart_flag;
  logic [31:0] fb_accepted_count;
  logic [31:0] fb_dropped_count;
  logic [31:0] capture_count;
  logic [31:0] drain_done_count;
  logic        bist_sel_q;
  logic [10:0] round_trip_last;
  logic [10:0] round_trip_max;
  logic [3:0]  drop_flags;
  logic [3:0]  drop_last;
  logic        drain_active_q;
  logic [7:0]  drain_limit_q;
  logic [7:0]  feedback_count_q;

  logic        drain_active;
  logic        start_now;
  logic        bist_end;
  logic        restart_set;

  // ==========================================================================
  // Access decode
  // ==========================================================================

  logic        is_window;
  logic        window_cell_used;
  logic        window_error;
  logic        window_zero;
  logic        window_go;
  logic        register_access;
  logic        register_writable;
  logic        register_readable;
  logic        control_write;
  logic [31:0] read_value;
  logic [31:0] window_value;

  assign is_window        = (acc_addr[15:12] == 4'h1);
  assign window_cell_used = (acc_addr[8:2] < CELLS);
  assign window_error     = acc_valid && is_window && (acc_write || bist_sel);
  assign window_zero      = acc_valid && is_window && !acc_write && !bist_sel && !window_cell_used;
  assign window_go        = acc_valid && is_window && !acc_write && !bist_sel && window_cell_used;
  assign register_access  = acc_valid && !is_window;
  assign control_write    = register_access && acc_write && (acc_addr == ADDR_CONTROL);

  always_comb begin
    register_readable = 1'b1;
    register_writable = 1'b0;
    read_value        = '0;
    case (acc_addr)
      ADDR_ID: begin
        read_value = ID_VALUE;
      end
      ADDR_CONTROL: begin
        read_value        = {29'd0, restart_flag, capture_enable, dem_enable};
        register_writable = 1'b1;
      end
      ADDR_CAPTURE_PERIOD: begin
        read_value        = {16'd0, capture_period};
        register_writable = 1'b1;
      end
      ADDR_DRAIN_COUNT: begin
        read_value        = {24'd0, drain_count};
        register_writable = 1'b1;
      end
      ADDR_GAIN: begin
        read_value        = {16'd0, gain};
        register_writable = 1'b1;
      end
      ADDR_STATUS: begin
        read_value = {19'd0, busy_count, 5'd0, bist_sel, restart_flag, drain_active_q};
      end
      ADDR_FB_ACCEPTED: begin
        read_value = fb_accepted_count;
      end
      ADDR_FB_DROPPED: begin
        read_value = fb_dropped_count;
      end
      ADDR_CAPTURES: begin
        read_value = capture_count;
      end
      ADDR_DRAINS: begin
        read_value = drain_done_count;
      end
      ADDR_FB_ROUND_TRIP: begin
        read_value = {{21{round_trip_last[10]}}, round_trip_last};
      end
      ADDR_FB_ROUND_MAX: begin
        read_value        = {{21{round_trip_max[10]}}, round_trip_max};
        register_writable = 1'b1;
      end
      ADDR_FB_DROP_CAUSE: begin
        read_value        = {20'd0, drop_last, 4'd0, drop_flags};
        register_writable = 1'b1;
      end
      default: begin
        register_readable = 1'b0;
      end
    endcase
  end

  always_comb begin
    window_value = '0;
    for (int r = 0; r < 4; r++) begin
      if (window_ack[r]) begin
        window_value = window_data[32*r +: 32];
      end
    end
  end

  // ==========================================================================
  // Access response
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acc_done    <= 1'b0;
      acc_rdata   <= '0;
      acc_err     <= 1'b0;
      window_req  <= '0;
      window_addr <= '0;
    end else begin
      acc_done <= 1'b0;
      if (register_access) begin
        acc_done <= 1'b1;
        if (acc_write) begin
          acc_rdata <= '0;
          acc_err   <= !register_writable;
        end else begin
          acc_rdata <= read_value;
          acc_err   <= !register_readable;
        end
      end else if (window_error || window_zero) begin
        acc_done  <= 1'b1;
        acc_rdata <= '0;
        acc_err   <= window_error;
      end else if (window_go) begin
        window_req[acc_addr[11:10]] <= 1'b1;
        window_addr                 <= acc_addr[9:2];
      end else if (|(window_req & window_ack)) begin
        acc_done   <= 1'b1;
        acc_rdata  <= window_value;
        acc_err    <= 1'b0;
        window_req <= '0;
      end
    end
  end

  // ==========================================================================
  // Configuration writes
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dem_enable     <= 1'b1;
      capture_enable <= 1'b1;
      capture_period <= 16'd32;
      drain_count    <= 8'd16;
      gain           <= 16'h8000;
    end else if (register_access && acc_write) begin
      case (acc_addr)
        ADDR_CONTROL: begin
          dem_enable     <= acc_wdata[0];
          capture_enable <= acc_wdata[1];
        end
        ADDR_CAPTURE_PERIOD: begin
          capture_period <= acc_wdata[15:0];
        end
        ADDR_DRAIN_COUNT: begin
          drain_count <= acc_wdata[7:0];
        end
        ADDR_GAIN: begin
          gain <= acc_wdata[15:0];
        end
        default: begin
        end
      endcase
    end
  end

  // ==========================================================================
  // Drain control
  // ==========================================================================

  assign drain_active = |drain_busy;
  assign bist_end     = bist_sel_q && !bist_sel;
  assign start_now    = (feedback_count_q >= drain_limit_q) && !drain_active && !drain_start && !bist_sel;
  assign restart_set  = (control_write && acc_wdata[2]) || bist_end;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_sel_q       <= 1'b0;
      drain_active_q   <= 1'b0;
      drain_limit_q    <= 8'd16;
      feedback_count_q <= '0;
      restart_flag     <= 1'b1;
      drain_start      <= 1'b0;
      drain_restart    <= 1'b0;
    end else begin
      bist_sel_q     <= bist_sel;
      drain_active_q <= drain_active || drain_start;

      // Clamp N to 16..128
      if (drain_count < 8'd16) begin
        drain_limit_q <= 8'd16;
      end else if (drain_count > 8'd128) begin
        drain_limit_q <= 8'd128;
      end else begin
        drain_limit_q <= drain_count;
      end

      // Accepted feedback since the last drain start
      if (start_now) begin
        feedback_count_q <= {7'd0, fb_accept};
      end else if (fb_accept && (feedback_count_q != '1)) begin
        feedback_count_q <= feedback_count_q + 8'd1;
      end

      // Restart flag
      // A set in the cycle of a drain start wins, so the next drain restarts too.
      if (restart_set) begin
        restart_flag <= 1'b1;
      end else if (start_now) begin
        restart_flag <= 1'b0;
      end

      // A drain that starts as the flag is set restarts as well. After an
      // aborted BIST the SRAMs hold a partial pattern, and a drain held back
      // by the BIST starts in the very cycle that sets the flag.
      drain_start <= start_now;
      if (start_now) begin
        drain_restart <= restart_flag | restart_set;
      end
    end
  end

  // ==========================================================================
  // Feedback observation
  // ==========================================================================

  logic register_write;

  assign register_write = register_access && acc_write;

  dem_fb_monitor u_fb_monitor (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .fb_accept       (fb_accept),
    .fb_drop         (fb_drop),
    .fb_causes       (fb_causes),
    .fb_round_trip   (fb_round_trip),
    .clear_max       (register_write && (acc_addr == ADDR_FB_ROUND_MAX)),
    .clear_flags     (register_write && (acc_addr == ADDR_FB_DROP_CAUSE)),
    .clear_mask      (acc_wdata[3:0]),
    .round_trip_last (round_trip_last),
    .round_trip_max  (round_trip_max),
    .drop_flags      (drop_flags),
    .drop_last       (drop_last)
  );

  // ==========================================================================
  // Event counters
  // ==========================================================================

  logic drain_done;

  assign drain_done = drain_active_q && !drain_active && !drain_start;

  dem_event_counter u_fb_accepted (
    .clk       (clk),
    .rst_n     (rst_n),
    .increment (fb_accept),
    .count     (fb_accepted_count)
  );

  dem_event_counter u_fb_dropped (
    .clk       (clk),
    .rst_n     (rst_n),
    .increment (fb_drop),
    .count     (fb_dropped_count)
  );

  dem_event_counter u_captures (
    .clk       (clk),
    .rst_n     (rst_n),
    .increment (capture),
    .count     (capture_count)
  );

  dem_event_counter u_drains (
    .clk       (clk),
    .rst_n     (rst_n),
    .increment (drain_done),
    .count     (drain_done_count)
  );

endmodule

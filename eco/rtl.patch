diff -ruN a/rtl/dem_fb_monitor.sv b/rtl/dem_fb_monitor.sv
--- a/rtl/dem_fb_monitor.sv
+++ b/rtl/dem_fb_monitor.sv
@@ -0,0 +1,131 @@
+// ----------------------------------------------------------------------------
+// dem_fb_monitor.sv  Feedback round trip and drop cause registers
+// ----------------------------------------------------------------------------
+
+module dem_fb_monitor (
+  input  logic        clk,
+  input  logic        rst_n,
+  input  logic        scan_en,
+
+  // Feedback decision of the scheduler
+  input  logic        fb_accept,
+  input  logic        fb_drop,
+  input  logic [3:0]  fb_causes,
+  input  logic [10:0] fb_round_trip,
+
+  // Register writes
+  input  logic        clear_max,
+  input  logic        clear_flags,
+  input  logic [3:0]  clear_mask,
+
+  // Register values
+  output logic [10:0] round_trip_last,
+  output logic [10:0] round_trip_max,
+  output logic [3:0]  drop_flags,
+  output logic [3:0]  drop_last
+);
+
+  // Read value of a round trip field with no accepted feedback
+  localparam logic [10:0] NO_ROUND_TRIP = -11'sd8;
+
+  // ==========================================================================
+  // Capture stage
+  // ==========================================================================
+
+  logic        accept_q;
+  logic        drop_q;
+  logic        capture_clk;
+  logic [3:0]  causes_q;
+  logic [10:0] round_trip_q;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      accept_q <= 1'b0;
+      drop_q   <= 1'b0;
+    end else begin
+      accept_q <= fb_accept;
+      drop_q   <= fb_drop;
+    end
+  end
+
+  dem_clock_gate u_capture_gate (
+    .clk         (clk),
+    .enable      (fb_accept || fb_drop || !rst_n),
+    .test_enable (scan_en),
+    .gated_clk   (capture_clk)
+  );
+
+  always_ff @(posedge capture_clk) begin
+    if (!rst_n) begin
+      causes_q     <= '0;
+      round_trip_q <= NO_ROUND_TRIP;
+    end else begin
+      causes_q     <= fb_causes;
+      round_trip_q <= fb_round_trip;
+    end
+  end
+
+  // ==========================================================================
+  // Round trip
+  // ==========================================================================
+
+  logic round_trip_clk;
+  logic new_max;
+
+  assign new_max = accept_q && ($signed(round_trip_q) > $signed(round_trip_max));
+
+  dem_clock_gate u_round_trip_gate (
+    .clk         (clk),
+    .enable      (accept_q || clear_max || !rst_n),
+    .test_enable (scan_en),
+    .gated_clk   (round_trip_clk)
+  );
+
+  // A clear in the cycle of an accepted feedback keeps that feedback's R.
+  always_ff @(posedge round_trip_clk) begin
+    if (!rst_n) begin
+      round_trip_last <= NO_ROUND_TRIP;
+      round_trip_max  <= NO_ROUND_TRIP;
+    end else begin
+      if (accept_q) begin
+        round_trip_last <= round_trip_q;
+      end
+      if (clear_max) begin
+        round_trip_max <= accept_q ? round_trip_q : NO_ROUND_TRIP;
+      end else if (new_max) begin
+        round_trip_max <= round_trip_q;
+      end
+    end
+  end
+
+  // ==========================================================================
+  // Drop causes
+  // ==========================================================================
+
+  logic cause_clk;
+
+  dem_clock_gate u_cause_gate (
+    .clk         (clk),
+    .enable      (drop_q || clear_flags || !rst_n),
+    .test_enable (scan_en),
+    .gated_clk   (cause_clk)
+  );
+
+  // A drop in the cycle of a clear sets its flags again.
+  always_ff @(posedge cause_clk) begin
+    if (!rst_n) begin
+      drop_flags <= '0;
+      drop_last  <= '0;
+    end else begin
+      if (clear_flags) begin
+        drop_flags <= (drop_flags & ~clear_mask) | (drop_q ? causes_q : 4'd0);
+      end else if (drop_q) begin
+        drop_flags <= drop_flags | causes_q;
+      end
+      if (drop_q) begin
+        drop_last <= causes_q;
+      end
+    end
+  end
+
+endmodule
diff -ruN a/rtl/dem_regs.sv b/rtl/dem_regs.sv
--- a/rtl/dem_regs.sv
+++ b/rtl/dem_regs.sv
@@ -5,6 +5,7 @@
 module dem_regs (
   input  logic         clk,
   input  logic         rst_n,
+  input  logic         scan_en,
 
   // Register interface from the crossing
   input  logic         acc_valid,
@@ -24,6 +25,8 @@
   // Events and status
   input  logic         fb_accept,
   input  logic         fb_drop,
+  input  logic [3:0]   fb_causes,
+  input  logic [10:0]  fb_round_trip,
   input  logic         capture,
   input  logic [4:0]   busy_count,
   input  logic         bist_sel,
@@ -50,6 +53,9 @@
   localparam logic [15:0] ADDR_FB_DROPPED     = 16'h001c;
   localparam logic [15:0] ADDR_CAPTURES       = 16'h0020;
   localparam logic [15:0] ADDR_DRAINS         = 16'h0024;
+  localparam logic [15:0] ADDR_FB_ROUND_TRIP  = 16'h0028;
+  localparam logic [15:0] ADDR_FB_ROUND_MAX   = 16'h002c;
+  localparam logic [15:0] ADDR_FB_DROP_CAUSE  = 16'h0030;
 
   localparam logic [31:0] ID_VALUE = 32'h4445_4d31;
   localparam logic [6:0]  CELLS    = 7'd78;
@@ -65,6 +71,10 @@
   logic [31:0] capture_count;
   logic [31:0] drain_done_count;
   logic        bist_sel_q;
+  logic [10:0] round_trip_last;
+  logic [10:0] round_trip_max;
+  logic [3:0]  drop_flags;
+  logic [3:0]  drop_last;
   logic        drain_active_q;
   logic [7:0]  drain_limit_q;
   logic [7:0]  feedback_count_q;
@@ -137,6 +147,17 @@
       ADDR_DRAINS: begin
         read_value = drain_done_count;
       end
+      ADDR_FB_ROUND_TRIP: begin
+        read_value = {{21{round_trip_last[10]}}, round_trip_last};
+      end
+      ADDR_FB_ROUND_MAX: begin
+        read_value        = {{21{round_trip_max[10]}}, round_trip_max};
+        register_writable = 1'b1;
+      end
+      ADDR_FB_DROP_CAUSE: begin
+        read_value        = {20'd0, drop_last, 4'd0, drop_flags};
+        register_writable = 1'b1;
+      end
       default: begin
         register_readable = 1'b0;
       end
@@ -279,6 +300,31 @@
   end
 
   // ==========================================================================
+  // Feedback observation
+  // ==========================================================================
+
+  logic register_write;
+
+  assign register_write = register_access && acc_write;
+
+  dem_fb_monitor u_fb_monitor (
+    .clk             (clk),
+    .rst_n           (rst_n),
+    .scan_en         (scan_en),
+    .fb_accept       (fb_accept),
+    .fb_drop         (fb_drop),
+    .fb_causes       (fb_causes),
+    .fb_round_trip   (fb_round_trip),
+    .clear_max       (register_write && (acc_addr == ADDR_FB_ROUND_MAX)),
+    .clear_flags     (register_write && (acc_addr == ADDR_FB_DROP_CAUSE)),
+    .clear_mask      (acc_wdata[3:0]),
+    .round_trip_last (round_trip_last),
+    .round_trip_max  (round_trip_max),
+    .drop_flags      (drop_flags),
+    .drop_last       (drop_last)
+  );
+
+  // ==========================================================================
   // Event counters
   // ==========================================================================
 
diff -ruN a/rtl/dem_sched.sv b/rtl/dem_sched.sv
--- a/rtl/dem_sched.sv
+++ b/rtl/dem_sched.sv
@@ -29,6 +29,10 @@
   output logic [4:0]   fb_index,
   output logic [111:0] code_word,
 
+  // Feedback observation
+  output logic [3:0]   fb_causes,
+  output logic [10:0]  fb_round_trip,
+
   // Residual as driven to the tiles
   input  logic         res_valid,
   input  logic [4:0]   res_tag,
@@ -101,6 +105,39 @@
   assign fb_drop   = fb_valid && !fb_accept;
   assign fb_index  = fb_tag[4:0];
 
+  // ==========================================================================
+  // Drop causes and round trip
+  // ==========================================================================
+  // Bits 0 to 2 tell apart index, outstanding and generation, and bit 3 is
+  // the spacing, which can fail alongside any of them. A late feedback finds
+  // its tag retired (bit 1) or captured again (bit 2). The timer of the tag
+  // gives R, because it is loaded with LIFE seven cycles ahead of R = -7.
+
+  logic       index_low;
+  logic       outstanding_sel;
+  logic       gen_sel;
+  logic [9:0] timer_sel;
+
+  always_comb begin
+    outstanding_sel = 1'b0;
+    gen_sel         = 1'b0;
+    timer_sel       = '0;
+    for (int i = 0; i < DEPTH; i++) begin
+      if (fb_tag[4:0] == 5'(i)) begin
+        outstanding_sel = outstanding_q[i];
+        gen_sel         = gen_q[i];
+        timer_sel       = timer_q[i];
+      end
+    end
+  end
+
+  assign index_low     = (fb_tag[4:0] < 5'(DEPTH));
+  assign fb_causes[0]  = fb_valid && !index_low;
+  assign fb_causes[1]  = fb_valid && index_low && !outstanding_sel;
+  assign fb_causes[2]  = fb_valid && index_low && outstanding_sel && (gen_sel != fb_tag[5]);
+  assign fb_causes[3]  = fb_valid && !spacing_ok;
+  assign fb_round_trip = 11'(DEPTH * 32) - {1'b0, timer_sel};
+
   // Next cycle's free tags
   // A tag issued this cycle is left out, because an issue clears due_next and
   // the next cycle cannot issue whatever cap_tag then holds.
diff -ruN a/rtl/dem_top.sv b/rtl/dem_top.sv
--- a/rtl/dem_top.sv
+++ b/rtl/dem_top.sv
@@ -60,6 +60,8 @@
   logic         fb_accept;
   logic         fb_drop;
   logic [4:0]   fb_index;
+  logic [3:0]   fb_causes;
+  logic [10:0]  fb_round_trip;
   logic [111:0] code_word;
   logic         res_valid;
   logic [4:0]   res_tag;
@@ -184,6 +186,8 @@
     .fb_drop         (fb_drop),
     .fb_index        (fb_index),
     .code_word       (code_word),
+    .fb_causes       (fb_causes),
+    .fb_round_trip   (fb_round_trip),
     .res_valid       (res_valid),
     .res_tag         (res_tag),
     .capture_out     (capture_out),
@@ -542,6 +546,7 @@
   dem_regs u_regs (
     .clk            (dac_clk),
     .rst_n          (core_rst_n[4]),
+    .scan_en        (scan_en),
     .acc_valid      (acc_valid),
     .acc_write      (acc_write),
     .acc_addr       (acc_addr),
@@ -555,6 +560,8 @@
     .gain           (gain),
     .fb_accept      (fb_accept),
     .fb_drop        (fb_drop),
+    .fb_causes      (fb_causes),
+    .fb_round_trip  (fb_round_trip),
     .capture        (capture_out),
     .busy_count     (busy_count),
     .bist_sel       (bist_sel),
diff -ruN a/designs/dem_top.json b/designs/dem_top.json
--- a/designs/dem_top.json
+++ b/designs/dem_top.json
@@ -23,6 +23,7 @@
     "rtl/dem_engine.sv",
     "rtl/dem_sram.sv",
     "rtl/dem_event_counter.sv",
+    "rtl/dem_fb_monitor.sv",
     "rtl/dem_regs.sv",
     "rtl/dem_ahb_slave.sv",
     "rtl/dem_ahb_xing.sv",

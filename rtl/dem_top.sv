// ----------------------------------------------------------------------------
// dem_top.sv  Carmel-DEM top level
// ----------------------------------------------------------------------------

module dem_top
  import dem_pkg::*;
(
  input  logic                      dac_clk,
  input  logic                      dac_rst_n,
  input  logic                      hclk,
  input  logic                      hresetn,
  input  logic                      tck,
  input  logic                      trst_n,
  input  logic                      sample_valid,
  input  logic [111:0]              sample_data,
  input  logic                      fb_valid,
  input  logic [5:0]                fb_tag,
  input  logic [127:0]              fb_data,
  output logic [655:0]              sel_data,
  output logic                      sel_capture,
  output logic [5:0]                sel_capture_tag,
  input  logic                      ahb_hsel,
  input  logic [15:0]               ahb_haddr,
  input  logic [1:0]                ahb_htrans,
  input  logic                      ahb_hwrite,
  input  logic [2:0]                ahb_hsize,
  input  logic [31:0]               ahb_hwdata,
  input  logic                      ahb_hready,
  output logic [31:0]               ahb_hrdata,
  output logic                      ahb_hreadyout,
  output logic                      ahb_hresp,
  input  logic                      jtag_tms,
  input  logic                      jtag_tdi,
  output logic                      jtag_tdo,
  input  logic                      test_mode,
  input  logic                      scan_en,
  input  logic [TOP_SCAN_PORTS-1:0] scan_in,
  output logic [TOP_SCAN_PORTS-1:0] scan_out
);

  // ==========================================================================
  // Signals
  // ==========================================================================

  // Resets
  logic [3:0]   tile_rst_n;
  logic [7:0]   core_rst_n;

  // Port registers
  logic         sample_valid_q;
  logic [111:0] sample_data_q;
  logic         fb_valid_q;
  logic [5:0]   fb_tag_q;
  logic [127:0] fb_data_q;
  logic [655:0] tile_sel;

  // Capture and residual
  logic         cap_valid;
  logic [4:0]   cap_tag;
  logic         fb_accept;
  logic         fb_drop;
  logic [4:0]   fb_index;
  logic [3:0]   fb_causes;
  logic [10:0]  fb_round_trip;
  logic [111:0] code_word;
  logic         res_valid;
  logic [4:0]   res_tag;
  logic [127:0] res_data;
  logic         capture_out;
  logic [5:0]   capture_out_tag;
  logic [4:0]   busy_count;

  // Configuration
  logic         dem_enable;
  logic         capture_enable;
  logic [15:0]  capture_period;
  logic [15:0]  gain;

  // Drains
  logic         drain_start;
  logic         drain_restart;
  logic [3:0]   drain_busy;
  logic [3:0]   psum_req_even;
  logic [3:0]   psum_req_odd;
  logic [6:0]   psum_index [4];
  logic [23:0]  psum_data [8];

  // SRAM ports
  logic [3:0]   func_ce;
  logic [3:0]   func_we;
  logic [7:0]   func_addr [4];
  logic [31:0]  func_wdata [4];
  logic [127:0] sram_rdata;
  logic [3:0]   window_req;
  logic [7:0]   window_addr;
  logic [3:0]   window_ack;
  logic [127:0] window_data;

  // BIST
  logic         bist_run;
  logic         bist_sel;
  logic         bist_ce;
  logic         bist_we;
  logic [7:0]   bist_addr;
  logic [31:0]  bist_wdata;
  logic         bist_done;
  logic [3:0]   bist_fail;

  // Register access
  logic         xreq;
  logic [15:0]  xaddr;
  logic         xwrite;
  logic [31:0]  xwdata;
  logic         xack;
  logic [31:0]  xrdata;
  logic         xerr;
  logic         acc_valid;
  logic         acc_write;
  logic [15:0]  acc_addr;
  logic [31:0]  acc_wdata;
  logic         acc_done;
  logic [31:0]  acc_rdata;
  logic         acc_err;

  // ==========================================================================
  // Reset
  // ==========================================================================

  // Stage 4 copies: 0 input registers, 1 output registers, 2 scheduler,
  // 3 residual unit, 4 registers and crossing, 5 BIST, 6 and 7 engines
  dem_reset_tree u_reset (
    .clk        (dac_clk),
    .test_mode  (test_mode),
    .dac_rst_n  (dac_rst_n),
    .tile_rst_n (tile_rst_n),
    .core_rst_n (core_rst_n)
  );

  // ==========================================================================
  // Port registers
  // ==========================================================================

  dem_in_regs u_in_regs (
    .clk            (dac_clk),
    .rst_n          (core_rst_n[0]),
    .sample_valid   (sample_valid),
    .sample_data    (sample_data),
    .fb_valid       (fb_valid),
    .fb_tag         (fb_tag),
    .fb_data        (fb_data),
    .sample_valid_q (sample_valid_q),
    .sample_data_q  (sample_data_q),
    .fb_valid_q     (fb_valid_q),
    .fb_tag_q       (fb_tag_q),
    .fb_data_q      (fb_data_q)
  );

  dem_out_regs u_out_regs (
    .clk             (dac_clk),
    .rst_n           (core_rst_n[1]),
    .tile_sel        (tile_sel),
    .capture         (capture_out),
    .capture_tag     (capture_out_tag),
    .sel_data        (sel_data),
    .sel_capture     (sel_capture),
    .sel_capture_tag (sel_capture_tag)
  );

  // ==========================================================================
  // Capture scheduler and residual unit
  // ==========================================================================

  dem_sched u_sched (
    .clk             (dac_clk),
    .rst_n           (core_rst_n[2]),
    .scan_en         (scan_en),
    .capture_enable  (capture_enable),
    .capture_period  (capture_period),
    .sample_valid    (sample_valid_q),
    .sample_data     (sample_data_q),
    .fb_valid        (fb_valid_q),
    .fb_tag          (fb_tag_q),
    .cap_valid       (cap_valid),
    .cap_tag         (cap_tag),
    .fb_accept       (fb_accept),
    .fb_drop         (fb_drop),
    .fb_index        (fb_index),
    .code_word       (code_word),
    .fb_causes       (fb_causes),
    .fb_round_trip   (fb_round_trip),
    .res_valid       (res_valid),
    .res_tag         (res_tag),
    .capture_out     (capture_out),
    .capture_out_tag (capture_out_tag),
    .busy_count      (busy_count)
  );

  dem_residual u_residual (
    .clk       (dac_clk),
    .rst_n     (core_rst_n[3]),
    .gain      (gain),
    .start     (fb_accept),
    .start_tag (fb_index),
    .code_word (code_word),
    .obs_word  (fb_data_q),
    .res_valid (res_valid),
    .res_tag   (res_tag),
    .res_data  (res_data)
  );

  // ==========================================================================
  // Tiles
  // ==========================================================================

  dem_tile u_tile_0 (
    .dac_clk      (dac_clk),
    .rst_n        (tile_rst_n[0]),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[0*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS]),
    .scan_out     (scan_out[0*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS]),
    .sample_valid (sample_valid_q),
    .sample_code  (sample_data_q[13:0]),
    .cap_valid    (cap_valid),
    .cap_tag      (cap_tag),
    .res_valid    (res_valid),
    .res_tag      (res_tag),
    .res_data     (res_data[15:0]),
    .dem_enable   (dem_enable),
    .phase_id     (3'd0),
    .sel_data     (tile_sel[81:0]),
    .psum_req     (psum_req_even[0]),
    .psum_index   (psum_index[0]),
    .psum_data    (psum_data[0])
  );

  dem_tile u_tile_1 (
    .dac_clk      (dac_clk),
    .rst_n        (tile_rst_n[0]),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[1*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS]),
    .scan_out     (scan_out[1*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS]),
    .sample_valid (sample_valid_q),
    .sample_code  (sample_data_q[27:14]),
    .cap_valid    (cap_valid),
    .cap_tag      (cap_tag),
    .res_valid    (res_valid),
    .res_tag      (res_tag),
    .res_data     (res_data[31:16]),
    .dem_enable   (dem_enable),
    .phase_id     (3'd1),
    .sel_data     (tile_sel[163:82]),
    .psum_req     (psum_req_odd[0]),
    .psum_index   (psum_index[0]),
    .psum_data    (psum_data[1])
  );

  dem_tile u_tile_2 (
    .dac_clk      (dac_clk),
    .rst_n        (tile_rst_n[1]),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[2*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS]),
    .scan_out     (scan_out[2*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS]),
    .sample_valid (sample_valid_q),
    .sample_code  (sample_data_q[41:28]),
    .cap_valid    (cap_valid),
    .cap_tag      (cap_tag),
    .res_valid    (res_valid),
    .res_tag      (res_tag),
    .res_data     (res_data[47:32]),
    .dem_enable   (dem_enable),
    .phase_id     (3'd2),
    .sel_data     (tile_sel[245:164]),
    .psum_req     (psum_req_even[1]),
    .psum_index   (psum_index[1]),
    .psum_data    (psum_data[2])
  );

  dem_tile u_tile_3 (
    .dac_clk      (dac_clk),
    .rst_n        (tile_rst_n[1]),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[3*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS]),
    .scan_out     (scan_out[3*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS]),
    .sample_valid (sample_valid_q),
    .sample_code  (sample_data_q[55:42]),
    .cap_valid    (cap_valid),
    .cap_tag      (cap_tag),
    .res_valid    (res_valid),
    .res_tag      (res_tag),
    .res_data     (res_data[63:48]),
    .dem_enable   (dem_enable),
    .phase_id     (3'd3),
    .sel_data     (tile_sel[327:246]),
    .psum_req     (psum_req_odd[1]),
    .psum_index   (psum_index[1]),
    .psum_data    (psum_data[3])
  );

  dem_tile u_tile_4 (
    .dac_clk      (dac_clk),
    .rst_n        (tile_rst_n[2]),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[4*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS]),
    .scan_out     (scan_out[4*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS]),
    .sample_valid (sample_valid_q),
    .sample_code  (sample_data_q[69:56]),
    .cap_valid    (cap_valid),
    .cap_tag      (cap_tag),
    .res_valid    (res_valid),
    .res_tag      (res_tag),
    .res_data     (res_data[79:64]),
    .dem_enable   (dem_enable),
    .phase_id     (3'd4),
    .sel_data     (tile_sel[409:328]),
    .psum_req     (psum_req_even[2]),
    .psum_index   (psum_index[2]),
    .psum_data    (psum_data[4])
  );

  dem_tile u_tile_5 (
    .dac_clk      (dac_clk),
    .rst_n        (tile_rst_n[2]),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[5*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS]),
    .scan_out     (scan_out[5*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS]),
    .sample_valid (sample_valid_q),
    .sample_code  (sample_data_q[83:70]),
    .cap_valid    (cap_valid),
    .cap_tag      (cap_tag),
    .res_valid    (res_valid),
    .res_tag      (res_tag),
    .res_data     (res_data[95:80]),
    .dem_enable   (dem_enable),
    .phase_id     (3'd5),
    .sel_data     (tile_sel[491:410]),
    .psum_req     (psum_req_odd[2]),
    .psum_index   (psum_index[2]),
    .psum_data    (psum_data[5])
  );

  dem_tile u_tile_6 (
    .dac_clk      (dac_clk),
    .rst_n        (tile_rst_n[3]),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[6*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS]),
    .scan_out     (scan_out[6*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS]),
    .sample_valid (sample_valid_q),
    .sample_code  (sample_data_q[97:84]),
    .cap_valid    (cap_valid),
    .cap_tag      (cap_tag),
    .res_valid    (res_valid),
    .res_tag      (res_tag),
    .res_data     (res_data[111:96]),
    .dem_enable   (dem_enable),
    .phase_id     (3'd6),
    .sel_data     (tile_sel[573:492]),
    .psum_req     (psum_req_even[3]),
    .psum_index   (psum_index[3]),
    .psum_data    (psum_data[6])
  );

  dem_tile u_tile_7 (
    .dac_clk      (dac_clk),
    .rst_n        (tile_rst_n[3]),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[7*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS]),
    .scan_out     (scan_out[7*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS]),
    .sample_valid (sample_valid_q),
    .sample_code  (sample_data_q[111:98]),
    .cap_valid    (cap_valid),
    .cap_tag      (cap_tag),
    .res_valid    (res_valid),
    .res_tag      (res_tag),
    .res_data     (res_data[127:112]),
    .dem_enable   (dem_enable),
    .phase_id     (3'd7),
    .sel_data     (tile_sel[655:574]),
    .psum_req     (psum_req_odd[3]),
    .psum_index   (psum_index[3]),
    .psum_data    (psum_data[7])
  );

  // The top's own chains are stitched in layout
  assign scan_out[TOP_SCAN_PORTS-1:8*TILE_SCAN_CHAINS] = '0;

  // ==========================================================================
  // Accumulate engines and SRAMs
  // ==========================================================================

  dem_engine u_engine_0 (
    .clk            (dac_clk),
    .rst_n          (core_rst_n[6]),
    .drain_start    (drain_start),
    .drain_restart  (drain_restart),
    .drain_busy     (drain_busy[0]),
    .psum_req_even  (psum_req_even[0]),
    .psum_req_odd   (psum_req_odd[0]),
    .psum_index     (psum_index[0]),
    .psum_data_even (psum_data[0]),
    .psum_data_odd  (psum_data[1]),
    .sram_ce        (func_ce[0]),
    .sram_we        (func_we[0]),
    .sram_addr      (func_addr[0]),
    .sram_wdata     (func_wdata[0]),
    .sram_rdata     (sram_rdata[31:0]),
    .window_req     (window_req[0]),
    .window_addr    (window_addr),
    .window_ack     (window_ack[0]),
    .window_data    (window_data[31:0])
  );

  dem_engine u_engine_1 (
    .clk            (dac_clk),
    .rst_n          (core_rst_n[6]),
    .drain_start    (drain_start),
    .drain_restart  (drain_restart),
    .drain_busy     (drain_busy[1]),
    .psum_req_even  (psum_req_even[1]),
    .psum_req_odd   (psum_req_odd[1]),
    .psum_index     (psum_index[1]),
    .psum_data_even (psum_data[2]),
    .psum_data_odd  (psum_data[3]),
    .sram_ce        (func_ce[1]),
    .sram_we        (func_we[1]),
    .sram_addr      (func_addr[1]),
    .sram_wdata     (func_wdata[1]),
    .sram_rdata     (sram_rdata[63:32]),
    .window_req     (window_req[1]),
    .window_addr    (window_addr),
    .window_ack     (window_ack[1]),
    .window_data    (window_data[63:32])
  );

  dem_engine u_engine_2 (
    .clk            (dac_clk),
    .rst_n          (core_rst_n[7]),
    .drain_start    (drain_start),
    .drain_restart  (drain_restart),
    .drain_busy     (drain_busy[2]),
    .psum_req_even  (psum_req_even[2]),
    .psum_req_odd   (psum_req_odd[2]),
    .psum_index     (psum_index[2]),
    .psum_data_even (psum_data[4]),
    .psum_data_odd  (psum_data[5]),
    .sram_ce        (func_ce[2]),
    .sram_we        (func_we[2]),
    .sram_addr      (func_addr[2]),
    .sram_wdata     (func_wdata[2]),
    .sram_rdata     (sram_rdata[95:64]),
    .window_req     (window_req[2]),
    .window_addr    (window_addr),
    .window_ack     (window_ack[2]),
    .window_data    (window_data[95:64])
  );

  dem_engine u_engine_3 (
    .clk            (dac_clk),
    .rst_n          (core_rst_n[7]),
    .drain_start    (drain_start),
    .drain_restart  (drain_restart),
    .drain_busy     (drain_busy[3]),
    .psum_req_even  (psum_req_even[3]),
    .psum_req_odd   (psum_req_odd[3]),
    .psum_index     (psum_index[3]),
    .psum_data_even (psum_data[6]),
    .psum_data_odd  (psum_data[7]),
    .sram_ce        (func_ce[3]),
    .sram_we        (func_we[3]),
    .sram_addr      (func_addr[3]),
    .sram_wdata     (func_wdata[3]),
    .sram_rdata     (sram_rdata[127:96]),
    .window_req     (window_req[3]),
    .window_addr    (window_addr),
    .window_ack     (window_ack[3]),
    .window_data    (window_data[127:96])
  );

  dem_sram u_sram_0 (
    .clk        (dac_clk),
    .bist_sel   (bist_sel),
    .func_ce    (func_ce[0]),
    .func_we    (func_we[0]),
    .func_addr  (func_addr[0]),
    .func_wdata (func_wdata[0]),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_wdata (bist_wdata),
    .rdata      (sram_rdata[31:0])
  );

  dem_sram u_sram_1 (
    .clk        (dac_clk),
    .bist_sel   (bist_sel),
    .func_ce    (func_ce[1]),
    .func_we    (func_we[1]),
    .func_addr  (func_addr[1]),
    .func_wdata (func_wdata[1]),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_wdata (bist_wdata),
    .rdata      (sram_rdata[63:32])
  );

  dem_sram u_sram_2 (
    .clk        (dac_clk),
    .bist_sel   (bist_sel),
    .func_ce    (func_ce[2]),
    .func_we    (func_we[2]),
    .func_addr  (func_addr[2]),
    .func_wdata (func_wdata[2]),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_wdata (bist_wdata),
    .rdata      (sram_rdata[95:64])
  );

  dem_sram u_sram_3 (
    .clk        (dac_clk),
    .bist_sel   (bist_sel),
    .func_ce    (func_ce[3]),
    .func_we    (func_we[3]),
    .func_addr  (func_addr[3]),
    .func_wdata (func_wdata[3]),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_wdata (bist_wdata),
    .rdata      (sram_rdata[127:96])
  );

  // ==========================================================================
  // Registers and AHB access
  // ==========================================================================

  dem_regs u_regs (
    .clk            (dac_clk),
    .rst_n          (core_rst_n[4]),
    .scan_en        (scan_en),
    .acc_valid      (acc_valid),
    .acc_write      (acc_write),
    .acc_addr       (acc_addr),
    .acc_wdata      (acc_wdata),
    .acc_done       (acc_done),
    .acc_rdata      (acc_rdata),
    .acc_err        (acc_err),
    .dem_enable     (dem_enable),
    .capture_enable (capture_enable),
    .capture_period (capture_period),
    .gain           (gain),
    .fb_accept      (fb_accept),
    .fb_drop        (fb_drop),
    .fb_causes      (fb_causes),
    .fb_round_trip  (fb_round_trip),
    .capture        (capture_out),
    .busy_count     (busy_count),
    .bist_sel       (bist_sel),
    .drain_start    (drain_start),
    .drain_restart  (drain_restart),
    .drain_busy     (drain_busy),
    .window_req     (window_req),
    .window_addr    (window_addr),
    .window_ack     (window_ack),
    .window_data    (window_data)
  );

  dem_ahb_xing u_xing (
    .dac_clk   (dac_clk),
    .dac_rst   (!core_rst_n[4]),
    .xreq      (xreq),
    .xaddr     (xaddr),
    .xwrite    (xwrite),
    .xwdata    (xwdata),
    .xack      (xack),
    .xrdata    (xrdata),
    .xerr      (xerr),
    .acc_valid (acc_valid),
    .acc_write (acc_write),
    .acc_addr  (acc_addr),
    .acc_wdata (acc_wdata),
    .acc_done  (acc_done),
    .acc_rdata (acc_rdata),
    .acc_err   (acc_err)
  );

  dem_ahb_slave u_ahb (
    .hclk      (hclk),
    .hresetn   (hresetn),
    .hsel      (ahb_hsel),
    .haddr     (ahb_haddr),
    .htrans    (ahb_htrans),
    .hwrite    (ahb_hwrite),
    .hsize     (ahb_hsize),
    .hwdata    (ahb_hwdata),
    .hready    (ahb_hready),
    .hrdata    (ahb_hrdata),
    .hreadyout (ahb_hreadyout),
    .hresp     (ahb_hresp),
    .xreq      (xreq),
    .xaddr     (xaddr),
    .xwrite    (xwrite),
    .xwdata    (xwdata),
    .xack      (xack),
    .xrdata    (xrdata),
    .xerr      (xerr)
  );

  // ==========================================================================
  // Memory BIST and TAP
  // ==========================================================================

  dem_mbist u_mbist (
    .clk            (dac_clk),
    .rst            (!core_rst_n[5]),
    .bist_run_async (bist_run),
    .rdata          (sram_rdata),
    .bist_sel       (bist_sel),
    .bist_ce        (bist_ce),
    .bist_we        (bist_we),
    .bist_addr      (bist_addr),
    .bist_wdata     (bist_wdata),
    .bist_done      (bist_done),
    .bist_fail      (bist_fail)
  );

  dem_tap u_tap (
    .tck             (tck),
    .trst_n          (trst_n),
    .tms             (jtag_tms),
    .tdi             (jtag_tdi),
    .tdo             (jtag_tdo),
    .bist_run        (bist_run),
    .bist_done_async (bist_done),
    .bist_fail_async (bist_fail)
  );

endmodule

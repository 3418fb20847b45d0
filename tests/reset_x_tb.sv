// ----------------------------------------------------------------------------
// reset_x_tb.sv  Four-state reset check of the top's outputs
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module reset_x_tb;

  import dem_pkg::*;

  localparam real DAC_PERIOD  = 0.833;
  localparam real HCLK_PERIOD = 2.5;
  localparam real TCK_PERIOD  = 20.0;
  localparam int  RESET_CYCLES = 3;
  localparam int  DAC_CYCLES   = 600;
  localparam int  HCLK_CYCLES  = 200;
  localparam int  TCK_CYCLES   = 25;

  // --------------------------------------------------------------------------
  // Clocks, all running from the start
  // --------------------------------------------------------------------------
  logic dac_clk = 1'b0;
  logic hclk    = 1'b0;
  logic tck     = 1'b0;

  always #(DAC_PERIOD / 2.0)  dac_clk = ~dac_clk;
  always #(HCLK_PERIOD / 2.0) hclk    = ~hclk;
  always #(TCK_PERIOD / 2.0)  tck     = ~tck;

  // --------------------------------------------------------------------------
  // Design, inputs idle
  // --------------------------------------------------------------------------
  logic                      dac_rst_n = 1'b0;
  logic                      hresetn   = 1'b0;
  logic                      trst_n    = 1'b0;
  logic [655:0]              sel_data;
  logic                      sel_capture;
  logic [5:0]                sel_capture_tag;
  logic [31:0]               ahb_hrdata;
  logic                      ahb_hreadyout;
  logic                      ahb_hresp;
  logic                      jtag_tdo;
  logic [TOP_SCAN_PORTS-1:0] scan_out;

  dem_top dut (
    .dac_clk         (dac_clk),
    .dac_rst_n       (dac_rst_n),
    .hclk            (hclk),
    .hresetn         (hresetn),
    .tck             (tck),
    .trst_n          (trst_n),
    .sample_valid    (1'b0),
    .sample_data     (112'd0),
    .fb_valid        (1'b0),
    .fb_tag          (6'd0),
    .fb_data         (128'd0),
    .sel_data        (sel_data),
    .sel_capture     (sel_capture),
    .sel_capture_tag (sel_capture_tag),
    .ahb_hsel        (1'b0),
    .ahb_haddr       (16'd0),
    .ahb_htrans      (2'd0),
    .ahb_hwrite      (1'b0),
    .ahb_hsize       (3'd2),
    .ahb_hwdata      (32'd0),
    .ahb_hready      (1'b1),
    .ahb_hrdata      (ahb_hrdata),
    .ahb_hreadyout   (ahb_hreadyout),
    .ahb_hresp       (ahb_hresp),
    .jtag_tms        (1'b1),
    .jtag_tdi        (1'b0),
    .jtag_tdo        (jtag_tdo),
    .test_mode       (1'b0),
    .scan_en         (1'b0),
    .scan_in         ('0),
    .scan_out        (scan_out)
  );

  int misses = 0;
  int checks = 0;

  function automatic void expect_known(string what, logic [655:0] value, string clock, int cycle);
    checks++;
    if ($isunknown(value)) begin
      misses++;
      if (misses <= 20) $display("MISS %s after %s edge %0d: %s is unknown", what, clock, cycle, what);
    end
  endfunction

  // --------------------------------------------------------------------------
  // dac_clk: edge 0 is the first rising edge that samples dac_rst_n high
  // --------------------------------------------------------------------------
  // Internal reset holds through edge 3, so the port registers show their
  // reset values after edges 0 to 3 and take functional values from edge 4.
  initial begin
    repeat (RESET_CYCLES) @(posedge dac_clk);
    @(negedge dac_clk) dac_rst_n = 1'b1;
    for (int edge_number = 0; edge_number < DAC_CYCLES; edge_number++) begin
      @(negedge dac_clk);
      expect_known("sel_capture", sel_capture, "dac_clk", edge_number);
      expect_known("sel_capture_tag", sel_capture_tag, "dac_clk", edge_number);
      expect_known("sel_data", sel_data, "dac_clk", edge_number);
      if (edge_number <= 3) begin
        checks++;
        if (sel_data !== '0 || sel_capture !== 1'b0) begin
          misses++;
          if (misses <= 20) $display("MISS sel_data or sel_capture not zero in reset after dac_clk edge %0d", edge_number);
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // hclk: AHB outputs from the first edge with hresetn low
  // --------------------------------------------------------------------------
  initial begin
    @(posedge hclk);
    for (int edge_number = 0; edge_number < HCLK_CYCLES; edge_number++) begin
      @(negedge hclk);
      if (edge_number == RESET_CYCLES - 1) hresetn = 1'b1;
      expect_known("ahb_hreadyout", ahb_hreadyout, "hclk", edge_number);
      expect_known("ahb_hresp", ahb_hresp, "hclk", edge_number);
    end
  end

  // --------------------------------------------------------------------------
  // tck: TAP in Test-Logic-Reset, TDO checked after each falling edge
  // --------------------------------------------------------------------------
  initial begin
    #(TCK_PERIOD / 4.0) trst_n = 1'b1;
    for (int edge_number = 0; edge_number < TCK_CYCLES; edge_number++) begin
      @(negedge tck);
      #(TCK_PERIOD / 4.0);
      expect_known("jtag_tdo", jtag_tdo, "tck", edge_number);
    end
  end

  // --------------------------------------------------------------------------
  // Verdict
  // --------------------------------------------------------------------------
  initial begin
    #(TCK_PERIOD * (TCK_CYCLES + 2));
    $display("reset check: %0d checks, %0d misses", checks, misses);
    if (misses == 0) $display("RESET X SIM PASS");
    else $display("RESET X SIM FAIL");
    $finish;
  end

endmodule

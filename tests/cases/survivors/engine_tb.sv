// ----------------------------------------------------------------------------
// engine_tb.sv  Directed engine test of reset values and one drain
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module engine_tb;

  localparam real PERIOD_NS = 0.833;
  localparam int  CELLS     = 78;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        drain_start = 1'b0;
  logic        drain_restart = 1'b0;
  logic        drain_busy;
  logic        psum_req_even;
  logic        psum_req_odd;
  logic [6:0]  psum_index;
  logic [23:0] psum_data_even = '0;
  logic [23:0] psum_data_odd = '0;
  logic        sram_ce;
  logic        sram_we;
  logic [7:0]  sram_addr;
  logic [31:0] sram_wdata;
  logic [31:0] sram_rdata = '0;
  logic        window_req = 1'b0;
  logic [7:0]  window_addr = '0;
  logic        window_ack;
  logic [31:0] window_data;

  int checks = 0;
  int misses = 0;

  always #(PERIOD_NS / 2) clk = ~clk;

  dem_engine dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .drain_start    (drain_start),
    .drain_restart  (drain_restart),
    .drain_busy     (drain_busy),
    .psum_req_even  (psum_req_even),
    .psum_req_odd   (psum_req_odd),
    .psum_index     (psum_index),
    .psum_data_even (psum_data_even),
    .psum_data_odd  (psum_data_odd),
    .sram_ce        (sram_ce),
    .sram_we        (sram_we),
    .sram_addr      (sram_addr),
    .sram_wdata     (sram_wdata),
    .sram_rdata     (sram_rdata),
    .window_req     (window_req),
    .window_addr    (window_addr),
    .window_ack     (window_ack),
    .window_data    (window_data)
  );

  task automatic miss(string text);
    misses++;
    if (misses <= 20) $display("MISS %s", text);
  endtask

  // ==========================================================================
  // Outputs at rest
  // ==========================================================================

  // Until the first drain_start every output must hold its reset value.
  // psum_index goes to the tiles of the row on every cycle, so an index left
  // by reset is seen by them even with psum_req low.
  task automatic check_rest(int cycle);
    checks++;
    if ({drain_busy, psum_req_even, psum_req_odd, sram_ce, sram_we, window_ack} !== '0
        || psum_index !== '0 || sram_addr !== '0 || sram_wdata !== '0 || window_data !== '0) begin
      miss($sformatf("cycle %0d after reset: busy %b req %b%b index %0d ce %b we %b addr %h wdata %h ack %b",
                     cycle, drain_busy, psum_req_even, psum_req_odd, psum_index, sram_ce, sram_we,
                     sram_addr, sram_wdata, window_ack));
    end
  endtask

  // ==========================================================================
  // One drain
  // ==========================================================================

  // Every cell is requested once from the even tile and once from the odd
  // one, in index order, and every SRAM word 0 to 77 and 128 to 205 is read.
  task automatic run_drain();
    int requests = 0;
    int reads    = 0;

    @(negedge clk);
    drain_start = 1'b1;
    @(negedge clk);
    drain_start = 1'b0;

    for (int cycle = 0; cycle < 2000 && (drain_busy || cycle < 4); cycle++) begin
      @(negedge clk);
      if (psum_req_even || psum_req_odd) begin
        checks++;
        if (psum_req_even === (requests >= CELLS) || psum_index !== 7'(requests % CELLS)) begin
          miss($sformatf("request %0d: even %b odd %b index %0d", requests, psum_req_even,
                         psum_req_odd, psum_index));
        end
        requests++;
      end
      if (sram_ce && !sram_we) begin
        checks++;
        if (sram_addr !== {1'(reads >= CELLS), 7'(reads % CELLS)}) begin
          miss($sformatf("read %0d: address %h", reads, sram_addr));
        end
        reads++;
      end
    end
    checks++;
    if (requests != 2 * CELLS || reads != 2 * CELLS || drain_busy !== 1'b0) begin
      miss($sformatf("drain: %0d requests, %0d reads, busy %b", requests, reads, drain_busy));
    end
  endtask

  // ==========================================================================
  // Test and verdict
  // ==========================================================================

  initial begin
    string test;

    if (!$value$plusargs("test=%s", test)) test = "";
    if (test == "reset_idle") begin
      repeat (4) @(negedge clk);
      rst_n = 1'b1;
      for (int cycle = 0; cycle < 40; cycle++) begin
        @(negedge clk);
        check_rest(cycle);
      end
      run_drain();
    end else begin
      miss($sformatf("unknown test '%s'", test));
    end

    $display("checks %0d, misses %0d", checks, misses);
    if (misses == 0 && checks > 0) $display("SURVIVOR ENGINE PASS");
    else $display("SURVIVOR ENGINE FAIL");
    $finish;
  end

  initial begin
    #100us;
    $display("MISS watchdog");
    $display("SURVIVOR ENGINE FAIL");
    $finish;
  end

endmodule

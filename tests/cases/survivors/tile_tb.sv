// ----------------------------------------------------------------------------
// tile_tb.sv  Directed tile tests of segment counts and unwritten tags
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module tile_tb;

  localparam real PERIOD_NS = 0.833;
  localparam int  LATENCY   = 6;
  localparam int  CELLS     = 78;

  logic        dac_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        sample_valid = 1'b0;
  logic [13:0] sample_code = '0;
  logic        cap_valid = 1'b0;
  logic [4:0]  cap_tag = '0;
  logic        res_valid = 1'b0;
  logic [4:0]  res_tag = '0;
  logic [15:0] res_data = '0;
  logic        dem_enable = 1'b0;
  logic [2:0]  phase_id = '0;
  logic [81:0] sel_data;
  logic        psum_req = 1'b0;
  logic [6:0]  psum_index = '0;
  logic [23:0] psum_data;
  logic [18:0] scan_out;

  int checks = 0;
  int misses = 0;

  always #(PERIOD_NS / 2) dac_clk = ~dac_clk;

  dem_tile dut (
    .dac_clk      (dac_clk),
    .rst_n        (rst_n),
    .test_mode    (1'b0),
    .scan_en      (1'b0),
    .scan_in      ('0),
    .scan_out     (scan_out),
    .sample_valid (sample_valid),
    .sample_code  (sample_code),
    .cap_valid    (cap_valid),
    .cap_tag      (cap_tag),
    .res_valid    (res_valid),
    .res_tag      (res_tag),
    .res_data     (res_data),
    .dem_enable   (dem_enable),
    .phase_id     (phase_id),
    .sel_data     (sel_data),
    .psum_req     (psum_req),
    .psum_index   (psum_index),
    .psum_data    (psum_data)
  );

  // ==========================================================================
  // Helpers
  // ==========================================================================

  function automatic int ones(logic [81:0] bits, int low, int high);
    int count = 0;
    for (int k = low; k <= high; k++) begin
      if (bits[k] === 1'b1) count++;
      else if (bits[k] !== 1'b0) return -1;
    end
    return count;
  endfunction

  task automatic miss(string text);
    misses++;
    if (misses <= 20) $display("MISS %s", text);
  endtask

  // Inputs change on the falling edge, away from the sampling edge
  task automatic reset_tile(logic [2:0] phase);
    @(negedge dac_clk);
    rst_n    = 1'b0;
    phase_id = phase;
    repeat (4) @(negedge dac_clk);
    rst_n = 1'b1;
    repeat (2) @(negedge dac_clk);
  endtask

  // ==========================================================================
  // Segment counts with DEM on
  // ==========================================================================

  // Every cycle takes a new code. The mid tree's node of capacity 4 below the
  // root's left child then sees odd counts with both carry patterns many
  // times, and each output word must hold exactly the code's counts.
  task automatic run_mid_counts();
    logic [13:0] sent [$];
    logic [13:0] code;
    logic [13:0] expected;
    int          msb;
    int          mid;

    for (int phase = 0; phase < 8; phase++) begin
      reset_tile(3'(phase));
      dem_enable = 1'b1;
      sent.delete();
      for (int cycle = 0; cycle < 600; cycle++) begin
        @(negedge dac_clk);
        code         = 14'($urandom);
        sample_valid = 1'b1;
        sample_code  = code;
        sent.push_back(code);
        if (sent.size() > LATENCY) begin
          expected = sent.pop_front();
          if (cycle < LATENCY + 8) continue;
          checks++;
          msb = ones(sel_data, 0, 62);
          mid = ones(sel_data, 63, 77);
          if (msb != int'(expected[13:8]) || mid != int'(expected[7:4])
              || sel_data[81:78] !== expected[3:0]) begin
            miss($sformatf("phase %0d cycle %0d code %0d: msb %0d mid %0d lsb %b, sel_data %h",
                           phase, cycle, expected, msb, mid, sel_data[81:78], sel_data));
          end
        end
      end
      sample_valid = 1'b0;
      dem_enable   = 1'b0;
    end
  endtask

  // ==========================================================================
  // Residual against a tag that was never captured
  // ==========================================================================

  // After reset every snapshot entry holds zero, so a residual against an
  // entry that no capture wrote is subtracted in every cell. Each tag is
  // tried on its own, last entry first, and every cell is drained after it.
  task automatic run_unwritten_tag();
    logic [15:0] residual;
    logic [23:0] expected;

    for (int tag = dem_pkg::QUEUE_DEPTH - 1; tag >= 0; tag--) begin
      reset_tile(3'd0);
      residual = 16'h1234 + 16'(tag);
      expected = -{{8{residual[15]}}, residual};

      @(negedge dac_clk);
      res_valid = 1'b1;
      res_tag   = 5'(tag);
      res_data  = residual;
      @(negedge dac_clk);
      res_valid = 1'b0;
      res_tag   = '0;
      res_data  = '0;
      repeat (4) @(negedge dac_clk);

      for (int cell_index = 0; cell_index < CELLS; cell_index++) begin
        psum_req   = 1'b1;
        psum_index = 7'(cell_index);
        @(negedge dac_clk);
        psum_req   = 1'b0;
        psum_index = '0;
        repeat (2) @(negedge dac_clk);
        checks++;
        if (psum_data !== expected) begin
          miss($sformatf("tag %0d cell %0d: psum_data %h, expected %h", tag, cell_index, psum_data, expected));
        end
      end
    end
  endtask

  // ==========================================================================
  // Test selection and verdict
  // ==========================================================================

  initial begin
    string test;

    if (!$value$plusargs("test=%s", test)) test = "";
    case (test)
      "mid_counts":    run_mid_counts();
      "unwritten_tag": run_unwritten_tag();
      default: begin
        $display("MISS unknown test '%s'", test);
        misses++;
      end
    endcase

    $display("checks %0d, misses %0d", checks, misses);
    if (misses == 0 && checks > 0) $display("SURVIVOR TILE PASS");
    else $display("SURVIVOR TILE FAIL");
    $finish;
  end

  initial begin
    #2ms;
    $display("MISS watchdog");
    $display("SURVIVOR TILE FAIL");
    $finish;
  end

endmodule

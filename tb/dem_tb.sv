// ----------------------------------------------------------------------------
// dem_tb.sv  Self-checking testbench of the top
// ----------------------------------------------------------------------------

module dem_tb;

  import dem_model_pkg::*;

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------
  real  period_ns = 0.833;
  logic dac_clk = 0;
  logic hclk = 0;
  logic tck = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) dac_clk = ~dac_clk;
  end

  initial begin
    #0.37;
    forever #1.25 hclk = ~hclk;
  end

  // A shorter TCK period may be given to runs that only wait on the TAP
  real  tck_ns = 20.0;

  initial begin
    void'($value$plusargs("tck_ns=%f", tck_ns));
    #3.1;
    forever #(tck_ns / 2.0) tck = ~tck;
  end

  // --------------------------------------------------------------------------
  // Design
  // --------------------------------------------------------------------------
  logic         dac_rst_n = 0;
  logic         hresetn = 0;
  logic         trst_n = 0;
  logic         sample_valid = 0;
  logic [111:0] sample_data = 0;
  logic         fb_valid = 0;
  logic [5:0]   fb_tag = 0;
  logic [127:0] fb_data = 0;
  logic [655:0] sel_data;
  logic         sel_capture;
  logic [5:0]   sel_capture_tag;
  logic         ahb_hsel;
  logic [15:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [31:0]  ahb_hwdata;
  logic         ahb_hready;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic         jtag_tms;
  logic         jtag_tdi;
  logic         jtag_tdo;
  logic         test_mode = 0;
  logic         scan_en = 0;
  logic [dem_pkg::TOP_SCAN_PORTS-1:0] scan_in = 0;
  logic [dem_pkg::TOP_SCAN_PORTS-1:0] scan_out;

  assign ahb_hready = ahb_hreadyout;

  dem_top dut (
    .dac_clk         (dac_clk),
    .dac_rst_n       (dac_rst_n),
    .hclk            (hclk),
    .hresetn         (hresetn),
    .tck             (tck),
    .trst_n          (trst_n),
    .sample_valid    (sample_valid),
    .sample_data     (sample_data),
    .fb_valid        (fb_valid),
    .fb_tag          (fb_tag),
    .fb_data         (fb_data),
    .sel_data        (sel_data),
    .sel_capture     (sel_capture),
    .sel_capture_tag (sel_capture_tag),
    .ahb_hsel        (ahb_hsel),
    .ahb_haddr       (ahb_haddr),
    .ahb_htrans      (ahb_htrans),
    .ahb_hwrite      (ahb_hwrite),
    .ahb_hsize       (ahb_hsize),
    .ahb_hwdata      (ahb_hwdata),
    .ahb_hready      (ahb_hready),
    .ahb_hrdata      (ahb_hrdata),
    .ahb_hreadyout   (ahb_hreadyout),
    .ahb_hresp       (ahb_hresp),
    .jtag_tms        (jtag_tms),
    .jtag_tdi        (jtag_tdi),
    .jtag_tdo        (jtag_tdo),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  dem_ahb_master u_ahb (
    .hclk      (hclk),
    .hresetn   (hresetn),
    .hsel      (ahb_hsel),
    .haddr     (ahb_haddr),
    .htrans    (ahb_htrans),
    .hwrite    (ahb_hwrite),
    .hsize     (ahb_hsize),
    .hwdata    (ahb_hwdata),
    .hrdata    (ahb_hrdata),
    .hreadyout (ahb_hreadyout),
    .hresp     (ahb_hresp)
  );

  dem_jtag_driver u_jtag (
    .tck (tck),
    .tms (jtag_tms),
    .tdi (jtag_tdi),
    .tdo (jtag_tdo)
  );

  // --------------------------------------------------------------------------
  // Bench state
  // --------------------------------------------------------------------------
  localparam int HISTORY = 1 << 17;
  localparam int NEVER   = -1000000;

  string            test = "workload";
  int               cyc = 0;
  int               errors = 0;
  int               checks = 0;

  dem_path_model    path = new();
  dem_learner_model learner = new();

  // Sample stimulus
  localparam int STIM_RANDOM = 0;
  localparam int STIM_TONES  = 1;
  localparam int STIM_MID    = 2;
  int               stim_mode = STIM_RANDOM;
  int               gap_percent = 0;
  int               gap_left = 0;
  bit               dac_rst_request = 0;
  bit               hist_valid [HISTORY];
  bit [111:0]       hist_data [HISTORY];

  // Observation converter
  int               mismatch [PHASES][CELLS];
  bit               adc_ideal = 0;
  int               adc_wild_percent = 0;
  int               roundtrip = 200;
  typedef struct {
    bit [5:0]   tag;
    bit [127:0] data;
    int         kind;
  } fb_plan_t;
  fb_plan_t         fb_plan [int];
  int               fb_kind_count [5];
  int               fb_kind_accepted [5];

  // Reset tracking
  int               raw_low = 0;
  bit               judged = 0;
  bit               in_reset = 1;
  int               last_reset_edge = 0;
  int               release_edge = NEVER;
  int               first_capture_offset = NEVER;

  // Configuration changes the bench cannot place to the cycle
  int               en_taint_until = NEVER;
  bit               en_changing = 0;
  int               cap_cfg_until = NEVER;
  int               period_before = 32;

  // Capture tracking
  int               last_capture = NEVER;
  int               capture_cycles [$];
  int               accept_cycles [$];
  bit               liveness = 1;

  // Counter history for range checks of the registers
  int unsigned      hist_accepted [HISTORY];
  int unsigned      hist_dropped [HISTORY];
  int unsigned      hist_captures [HISTORY];

  // Figures
  int               window_start = NEVER;
  int               window_end = NEVER;
  bit [3:0]         lsb_in [PHASES][HISTORY];
  bit [3:0]         lsb_out [PHASES][HISTORY];
  int               valid_words_checked = 0;

  // Expected code leaving in each cycle, model-free
  bit [13:0]        held_code [PHASES];
  bit [13:0]        out_code [PHASES][HISTORY];

  // --------------------------------------------------------------------------
  // Reporting
  // --------------------------------------------------------------------------
  function automatic void fail(string message);
    errors += 1;
    if (errors <= 40) $display("MISMATCH cycle %0d: %s", cyc, message);
    if (errors == 40) $display("MISMATCH further mismatches are counted only");
  endfunction

  function automatic void expect_equal(string what, longint got, longint expected);
    checks += 1;
    if (got != expected) fail($sformatf("%s got 0x%0h expected 0x%0h", what, got, expected));
  endfunction

  task automatic finish_run();
    if (u_ahb.protocol_errors != 0) begin
      errors += u_ahb.protocol_errors;
      $display("MISMATCH %0d AHB protocol errors", u_ahb.protocol_errors);
    end
    if (u_jtag.protocol_errors != 0) begin
      errors += u_jtag.protocol_errors;
      $display("MISMATCH %0d JTAG protocol errors", u_jtag.protocol_errors);
    end
    if (learner.overlap_seen) fail("bench: a drain started while another could still run");
    $display("cycles %0d  checks %0d  mismatches %0d", cyc, checks, errors);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endtask

  // --------------------------------------------------------------------------
  // Stimulus
  // --------------------------------------------------------------------------
  function automatic bit [111:0] sample_word(int n);
    bit [111:0] word;
    for (int p = 0; p < PHASES; p++) begin
      int code;
      case (stim_mode)
        STIM_TONES: begin
          real t = real'(8 * n + p);
          real v = 8191.0 * (0.31 * $sin(0.0113 * t) + 0.27 * $sin(0.1974 * t + 0.4)
                             + 0.22 * $sin(1.3219 * t + 1.1) + 0.19 * $sin(2.7180 * t + 2.3));
          code = 8192 + int'(v);
          if (code < 0) code = 0;
          if (code > 16383) code = 16383;
        end
        STIM_MID: code = 8192;
        default: code = $urandom_range(0, 16383);
      endcase
      word[14*p +: 14] = code[13:0];
    end
    return word;
  endfunction

  // Observation of one captured word as an ADC would see it
  function automatic bit [127:0] observe(bit [655:0] sel);
    bit [127:0] data;
    for (int p = 0; p < PHASES; p++) begin
      bit [81:0] s = sel[82*p +: 82];
      longint level = 256 * popcount(s[77:0], 0, 62) + 16 * popcount(s[77:0], 63, 77) + s[81:78];
      longint obs = 2 * (level - 8192);
      if (!adc_ideal) begin
        for (int k = 0; k < CELLS; k++) if (s[k]) obs += mismatch[p][k];
      end
      if ($urandom_range(0, 99) < adc_wild_percent) obs = $urandom_range(0, 65535) - 32768;
      data[16*p +: 16] = 16'(sat16(obs));
    end
    return data;
  endfunction

  // --------------------------------------------------------------------------
  // dac_clk cycle: model edge, output checks, next inputs
  // --------------------------------------------------------------------------
  always @(posedge dac_clk) cyc <= cyc + 1;

  always @(negedge dac_clk) begin
    int  n;
    bit  reset_edge;
    n = cyc;

    // Model of the edge just taken
    raw_low = (dac_rst_n === 1'b0) ? raw_low + 1 : 0;
    reset_edge = path.in_reset();
    path.step(dac_rst_n === 1'b1, sample_valid, sample_data, learner.dem_enable,
              en_changing || n <= en_taint_until + 1);
    if (reset_edge) begin
      if (!in_reset) learner.dac_reset(n);
      if (raw_low >= 4) judged = 1;
      in_reset = 1;
      last_reset_edge = n;
      for (int p = 0; p < PHASES; p++) held_code[p] = 14'd8192;

      // Invalid words first, so that the held code's reset value is seen
      gap_left = 10;
    end else if (in_reset) begin
      in_reset = 0;
      release_edge = n;
      first_capture_offset = NEVER;
      last_capture = NEVER;
    end

    if (judged) begin
      check_selection(n);
      check_capture(n);
      if (liveness) check_liveness(n);
    end
    hist_accepted[n % HISTORY] = learner.fb_accepted;
    hist_dropped[n % HISTORY] = learner.fb_dropped;
    hist_captures[n % HISTORY] = learner.captures;

    // Inputs of cycle n
    dac_rst_n = !dac_rst_request;
    drive_sample(n);
    drive_feedback(n);
  end

  task automatic drive_sample(int n);
    bit         valid = 1;
    bit [111:0] word;
    if (gap_left > 0) begin
      valid = 0;
      gap_left -= 1;
    end else if (gap_percent > 0 && $urandom_range(0, 99) < gap_percent) begin
      valid = 0;
      gap_left = $urandom_range(0, 11);
    end
    word = valid ? sample_word(n) : {$urandom, $urandom, $urandom, $urandom};
    sample_valid = valid;
    sample_data = word;
    hist_valid[n % HISTORY] = valid;
    hist_data[n % HISTORY] = word;

    // Model-free expectation of the code leaving at n+8
    for (int p = 0; p < PHASES; p++) begin
      if (valid) held_code[p] = word[14*p +: 14];
      out_code[p][(n + 8) % HISTORY] = held_code[p];
      lsb_in[p][n % HISTORY] = word[14*p +: 4];
    end
  endtask

  task automatic drive_feedback(int n);
    fb_valid = 0;
    fb_tag = $urandom;
    fb_data = {$urandom, $urandom, $urandom, $urandom};
    if (!fb_plan.exists(n)) return;
    fb_valid = 1;
    fb_tag = fb_plan[n].tag;
    fb_data = fb_plan[n].data;
    fb_kind_count[fb_plan[n].kind] += 1;

    // Edge n+1 takes it; feedback is ignored while the logic is in reset
    if (!path.in_reset()) begin
      if (learner.feedback(n, fb_tag, fb_data)) begin
        accept_cycles.push_back(n);
        fb_kind_accepted[fb_plan[n].kind] += 1;
      end
    end
    fb_plan.delete(n);
  endtask

  // --------------------------------------------------------------------------
  // Output checks
  // --------------------------------------------------------------------------
  function automatic void check_selection(int n);
    for (int p = 0; p < PHASES; p++) begin
      logic [81:0] got = sel_data[82*p +: 82];
      bit   [81:0] expected = path.out_sel[82*p +: 82];
      lsb_out[p][n % HISTORY] = got[81:78];
      if (path.out_taint[p]) continue;
      checks += 1;
      if (got !== expected) begin
        fail($sformatf("sel_data phase %0d got %h expected %h", p, got, expected));
        continue;
      end
      if (window_start != NEVER && n >= window_start && (window_end == NEVER || n < window_end) && p == 0) begin
        if (hist_valid[(n - 8) % HISTORY]) valid_words_checked += 1;
      end

      // Segment counts against the code alone
      if (n - last_reset_edge > 12) begin
        bit [13:0] code = out_code[p][n % HISTORY];
        if (popcount(got[77:0], 0, 62) != code[13:8] || popcount(got[77:0], 63, 77) != code[7:4]
            || got[81:78] != code[3:0]) begin
          fail($sformatf("sel_data phase %0d segment counts differ from code %0d", p, code));
        end
        if (!learner.dem_enable && !en_changing && n > en_taint_until + 8) begin
          bit [62:0] msb = (63'd1 << code[13:8]) - 1;
          bit [14:0] mid = (15'd1 << code[7:4]) - 1;
          if (got[62:0] != msb || got[77:63] != mid) begin
            fail($sformatf("sel_data phase %0d not in thermometer order with DEM off", p));
          end
        end
      end
    end
  endfunction

  function automatic void check_capture(int n);
    int         i;
    int         limit;
    bit [111:0] word;
    bit [127:0] data;

    if (sel_capture === 1'b0) return;
    if (sel_capture !== 1'b1 || $isunknown(sel_capture_tag)) begin
      fail("sel_capture or its tag unknown");
      return;
    end
    checks += 1;
    i = sel_capture_tag[4:0];
    if (in_reset || n - last_reset_edge <= 1) begin
      fail("sel_capture during reset");
      return;
    end
    if (first_capture_offset == NEVER) begin
      first_capture_offset = n - release_edge;
      $display("first capture %0d cycles after the reset release", first_capture_offset);
      if (first_capture_offset < QUIET + 7 - 2) fail($sformatf("capture inside the quiet period, %0d cycles after release",
                                                             first_capture_offset));
    end
    if (i >= DEPTH) fail($sformatf("capture tag index %0d not below the depth %0d", i, DEPTH));
    if (sel_capture_tag[5] != !learner.tag_gen[i]) fail($sformatf("capture tag %0d generation %0d", i, sel_capture_tag[5]));
    if (!hist_valid[(n - 8) % HISTORY]) fail("capture of an invalid sample word");
    limit = learner.period_limit();
    if (n <= cap_cfg_until) limit = (period_before < 32) ? 32 : period_before;
    if (limit > learner.period_limit()) limit = learner.period_limit();
    if (last_capture != NEVER && n - last_capture < limit) begin
      fail($sformatf("captures %0d cycles apart, period %0d", n - last_capture, limit));
    end
    if (!learner.capture_enable && n > cap_cfg_until) fail("capture while capture_enable is 0");
    if (learner.surely_busy(i, n - 6)) fail($sformatf("capture on busy tag %0d", i));
    for (int j = 0; j < i && j < DEPTH; j++) begin
      if (learner.surely_free(j, n - 9)) fail($sformatf("capture on tag %0d while lower tag %0d free", i, j));
    end

    word = hist_data[(n - 8) % HISTORY];
    learner.capture(n, sel_capture_tag, word, path.out_sel);
    capture_cycles.push_back(n);
    last_capture = n;

    data = observe(path.out_sel);
    schedule_feedback(n, sel_capture_tag, data);
  endfunction

  // A due capture must not wait once a tag is free and the words are valid
  function automatic void check_liveness(int n);
    int since;
    bit free_tag = 0;
    if (in_reset || release_edge == NEVER || n <= cap_cfg_until || !learner.capture_enable) return;
    if (n < release_edge + QUIET + 8 + 16) return;
    since = (last_capture == NEVER) ? n - (release_edge + QUIET + 8) : n - last_capture;
    if (since <= learner.period_limit() + 16) return;
    for (int k = 8; k <= 28; k++) if (!hist_valid[(n - k) % HISTORY]) return;
    for (int j = 0; j < DEPTH; j++) if (learner.surely_free(j, n - 28)) free_tag = 1;
    if (free_tag) fail($sformatf("no capture for %0d cycles with a free tag", since));
  endfunction

  // --------------------------------------------------------------------------
  // Feedback plans
  // --------------------------------------------------------------------------
  localparam int FB_NORMAL   = 0;
  localparam int FB_EARLY    = 1;
  localparam int FB_UNKNOWN  = 2;
  localparam int FB_WRONGGEN = 3;
  localparam int FB_REPEAT   = 4;

  function automatic void plan(int cycle, bit [5:0] tag, bit [127:0] data, int kind);
    if (fb_plan.exists(cycle)) begin
      fail("bench: two feedbacks planned in one cycle");
      return;
    end
    fb_plan[cycle] = '{tag: tag, data: data, kind: kind};
  endfunction

  function automatic void schedule_feedback(int n, bit [5:0] tag, bit [127:0] data);
    int due = n + roundtrip;
    plan(due, tag, data, FB_NORMAL);
    if (test != "fb_errors" || capture_cycles.size() < 3) return;
    case (capture_cycles.size() % 5)
      1: plan(accept_due_before(due) + 10, tag, data, FB_EARLY);
      2: plan(due + 16, {1'b0, 5'd31}, data, FB_UNKNOWN);
      3: plan(accept_due_before(due) + 33, {~tag[5], tag[4:0]}, data, FB_WRONGGEN);
      4: plan(due + 20, tag, data, FB_REPEAT);
      default: ;
    endcase
  endfunction

  // Cycle of the normal feedback planned last before this one
  function automatic int accept_due_before(int due);
    int best = NEVER;
    foreach (fb_plan[c]) if (c < due && fb_plan[c].kind == FB_NORMAL && c > best) best = c;
    return best;
  endfunction

  // --------------------------------------------------------------------------
  // AHB access with the bench's checks
  // --------------------------------------------------------------------------
  bit ahb_busy = 0;

  task automatic ahb(input bit write, input bit [15:0] address, input bit [31:0] wdata,
                     output bit [31:0] rdata, output bit error, output int start, output int stop,
                     input bit [2:0] size = 3'b010);
    while (ahb_busy) @(negedge hclk);
    ahb_busy = 1;
    start = cyc;
    u_ahb.transfer(write, address, size, wdata, rdata, error);
    stop = cyc;
    if (write && !error) begin
      learner.write_register(address, wdata);
    end
    ahb_busy = 0;
  endtask

  task automatic reg_write(bit [15:0] address, bit [31:0] data);
    bit [31:0] rdata;
    bit        error;
    int        start;
    int        stop;
    bit        enable_change = (address == ADDR_CONTROL) && (data[0] != learner.dem_enable);
    bit        capture_change = (address == ADDR_CONTROL && data[1] != learner.capture_enable)
                                || address == ADDR_PERIOD;
    if (enable_change) en_changing = 1;
    if (capture_change) begin
      period_before = learner.period;
      cap_cfg_until = 1 << 30;
    end
    ahb(1, address, data, rdata, error, start, stop);
    checks += 1;
    if (error) fail($sformatf("write to 0x%04h answered ERROR", address));
    if (enable_change) begin
      en_changing = 0;
      en_taint_until = cyc + 8;
    end
    if (capture_change) cap_cfg_until = cyc + 64;
  endtask

  task automatic reg_read(input bit [15:0] address, output bit [31:0] data, output bit error,
                          output int start, output int stop);
    ahb(0, address, 0, data, error, start, stop);
  endtask

  function automatic bit [31:0] control_value();
    return {29'd0, learner.restart_flag, learner.capture_enable, learner.dem_enable};
  endfunction

  // Reads a register and compares it with the model
  task automatic check_register(bit [15:0] address);
    bit [31:0] data;
    bit        error;
    int        start;
    int        stop;
    int        low;
    int        high;
    reg_read(address, data, error, start, stop);
    checks += 1;
    if (error) begin
      fail($sformatf("read of 0x%04h answered ERROR", address));
      return;
    end
    case (address)
      ADDR_ID:      expect_equal("ID", data, ID_VALUE);
      ADDR_CONTROL: expect_equal("CONTROL", data, control_value());
      ADDR_PERIOD:  expect_equal("CAPTURE_PERIOD", data, learner.period);
      ADDR_DRAIN:   expect_equal("DRAIN_COUNT", data, learner.drain_count);
      ADDR_GAIN:    expect_equal("GAIN", data, learner.gain);
      ADDR_ACCEPTED: begin
        low = hist_accepted[(start - 4) % HISTORY];
        high = learner.fb_accepted;
        if (start - 4 < last_reset_edge) low = 0;
        if (data < low || data > high) fail($sformatf("FB_ACCEPTED %0d outside %0d..%0d", data, low, high));
      end
      ADDR_DROPPED: begin
        low = hist_dropped[(start - 4) % HISTORY];
        high = learner.fb_dropped;
        if (start - 4 < last_reset_edge) low = 0;
        if (data < low || data > high) fail($sformatf("FB_DROPPED %0d outside %0d..%0d", data, low, high));
      end
      ADDR_CAPTURES: begin
        low = hist_captures[start % HISTORY];
        high = learner.captures + 1;
        if (start < last_reset_edge) low = 0;
        if (data < low || data > high) fail($sformatf("CAPTURES %0d outside %0d..%0d", data, low, high));
      end
      ADDR_DRAINS: begin
        learner.drain_counts(start, stop, low, high);
        if (data < low || data > high) fail($sformatf("DRAINS %0d outside %0d..%0d", data, low, high));
      end
      default: ;
    endcase
  endtask

  task automatic check_counters();
    check_register(ADDR_ACCEPTED);
    check_register(ADDR_DROPPED);
    check_register(ADDR_CAPTURES);
    check_register(ADDR_DRAINS);
  endtask

  // STATUS; fields that traffic can move are checked within bounds
  task automatic check_status(bit bist_sel);
    bit [31:0] data;
    bit        error;
    int        start;
    int        stop;
    int        busy_low = 0;
    int        busy_high = 1;
    int        near_drain = 0;
    int        running = 0;
    reg_read(ADDR_STATUS, data, error, start, stop);
    checks += 1;
    if (error) begin
      fail("read of STATUS answered ERROR");
      return;
    end
    for (int j = 0; j < DEPTH; j++) begin
      if (learner.surely_busy(j, start) && learner.surely_busy(j, stop)) busy_low += 1;
      if (!learner.surely_free(j, start) || !learner.surely_free(j, stop)) busy_high += 1;
    end
    foreach (learner.drain_start[d]) begin
      int a = learner.drain_start[d];
      if (learner.drain_epoch[d] != learner.epoch) continue;
      if (a < stop + 10 && a + DRAIN_SPAN > start) near_drain = 1;
      if (a + 10 < start && a + 300 > stop) running = 1;
    end
    expect_equal("STATUS reserved bits", {data[31:13], data[7:3]}, 0);
    expect_equal("STATUS bist_sel", data[2], bist_sel);
    if (!near_drain) expect_equal("STATUS restart flag", data[1], learner.restart_flag);
    if (!near_drain || running) expect_equal("STATUS drain busy", data[0], running);
    if (data[12:8] < busy_low || data[12:8] > busy_high) begin
      fail($sformatf("STATUS busy tags %0d outside %0d..%0d", data[12:8], busy_low, busy_high));
    end
  endtask

  // --------------------------------------------------------------------------
  // SRAM window
  // --------------------------------------------------------------------------
  function automatic bit [15:0] window_address(int engine, int phase_bit, int cell_index);
    return ADDR_WINDOW | 16'(engine << 10) | 16'(phase_bit << 9) | 16'(cell_index << 2);
  endfunction

  // Reads one word and checks it; boundaries returns the drain boundaries
  // that fit, for the order check of a full read-out
  task automatic check_word(input int engine, input int phase_bit, input int cell_index,
                            output int boundaries[$]);
    bit [31:0] data;
    bit        error;
    int        start;
    int        stop;
    longint    values[$];
    int        bounds[$];
    bit        known;
    bit        found = 0;
    bit        ambiguous = 0;
    int        p = 2 * engine + phase_bit;

    boundaries = {};
    reg_read(window_address(engine, phase_bit, cell_index), data, error, start, stop);
    checks += 1;
    if (error) begin
      fail($sformatf("window read SRAM %0d word %0d answered ERROR", engine, 128 * phase_bit + cell_index));
      return;
    end
    if (cell_index >= CELLS) begin
      expect_equal($sformatf("window SRAM %0d unused word %0d", engine, 128 * phase_bit + cell_index), data, 0);
      return;
    end
    learner.word_candidates(p, cell_index, start, stop, values, bounds, known);
    if (!known) return;
    foreach (values[v]) begin
      if (longint'($signed(data)) == values[v]) begin
        found = 1;
        if (bounds[v] >= 0) boundaries.push_back(bounds[v]);
        else ambiguous = 1;
      end
    end

    // A value that the drain before could also have left says nothing of order
    if (ambiguous) boundaries = {};
    if (!found) begin
      string text = "";
      foreach (values[v]) if (v < 6) text = {text, $sformatf(" %0d", values[v])};
      fail($sformatf("SRAM %0d phase %0d cell %0d sum %0d, model allows%s%s", engine, p, cell_index,
                     $signed(data), text, values.size() > 6 ? " ..." : ""));
    end
  endtask

  // Read-out of one tile's words; the drain boundary must not fall along
  // the drain order
  task automatic check_tile_sums(int engine, int phase_bit);
    int lowest = 0;
    for (int k = 0; k < CELLS; k++) begin
      int bounds[$];
      int pick = -1;
      check_word(engine, phase_bit, k, bounds);
      foreach (bounds[i]) if (bounds[i] >= lowest && (pick < 0 || bounds[i] < pick)) pick = bounds[i];
      if (bounds.size() > 0 && pick < 0) begin
        fail($sformatf("SRAM %0d word %0d fits no drain boundary in order", engine, 128 * phase_bit + k));
      end
      if (pick >= 0) lowest = pick;
    end
  endtask

  // --------------------------------------------------------------------------
  // Run control
  // --------------------------------------------------------------------------
  task automatic dac_cycles(int count);
    repeat (count) @(negedge dac_clk);
  endtask

  task automatic start_run();
    int seed = 1;
    for (int kind = 0; kind < 5; kind++) begin
      fb_kind_count[kind] = 0;
      fb_kind_accepted[kind] = 0;
    end
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    for (int p = 0; p < PHASES; p++) begin
      for (int k = 0; k < CELLS; k++) mismatch[p][k] = $urandom_range(0, 12) - 6;
    end
    dac_rst_request = 1;
    hresetn = 0;
    trst_n = 0;
    dac_cycles(12);
    @(negedge tck);
    trst_n = 1;
    u_jtag.check_tdo = 1;
    @(negedge hclk);
    hresetn = 1;
    dac_rst_request = 0;
    wait (release_edge != NEVER);
    dac_cycles(2);
  endtask

  task automatic wait_until(int cycle);
    while (cyc < cycle) @(negedge dac_clk);
  endtask

  task automatic wait_accepted(int target, int limit);
    int stop = cyc + limit;
    while (learner.fb_accepted < target && cyc < stop) @(negedge dac_clk);
    if (learner.fb_accepted < target) fail($sformatf("only %0d of %0d feedbacks accepted", learner.fb_accepted, target));
  endtask

  // Stop captures and let every planned feedback and drain finish
  task automatic settle();
    int last_plan = cyc;
    reg_write(ADDR_CONTROL, {29'd0, 1'b0, 1'b0, learner.dem_enable});
    dac_cycles(16);
    foreach (fb_plan[c]) if (c > last_plan) last_plan = c;
    wait_until(last_plan + 2);
    if (learner.drain_start.size() > 0) wait_until(learner.drain_start[$] + DRAIN_SPAN);
    dac_cycles(60);
  endtask

  task automatic dac_reset_pulse(int cycles);
    @(negedge dac_clk);
    dac_rst_request = 1;
    dac_cycles(cycles);
    dac_rst_request = 0;
  endtask

  // --------------------------------------------------------------------------
  // JTAG helpers
  // --------------------------------------------------------------------------
  localparam bit [3:0] IR_BIST_CTRL   = 4'b1000;
  localparam bit [3:0] IR_BIST_STATUS = 4'b1001;
  localparam bit [3:0] IR_BYPASS      = 4'b1111;

  task automatic tap_instruction(bit [3:0] instruction, bit go_on = 0);
    logic [3:0] captured;
    u_jtag.shift_ir(instruction, captured, go_on);
    checks += 1;
    if (captured !== 4'b0001) fail($sformatf("Capture-IR gave %b", captured));
  endtask

  task automatic tap_bypass();
    logic [31:0] out;
    bit   [31:0] pattern = $urandom;
    tap_instruction(IR_BYPASS);
    u_jtag.shift_dr(16, pattern, out);
    expect_equal("BYPASS shift", out[15:0], {pattern[14:0], 1'b0});
  endtask

  int bist_started = 0;

  task automatic bist_run(bit run);
    logic [31:0] out;
    tap_instruction(IR_BIST_CTRL);
    u_jtag.shift_dr(1, {31'd0, run}, out);
    bist_started = cyc;
  endtask

  // Update-IR goes on to Select-DR-Scan without Run-Test/Idle
  task automatic bist_status(output logic [5:0] status);
    logic [31:0] out;
    tap_instruction(IR_BIST_STATUS, 1);
    u_jtag.shift_dr(6, 0, out);
    status = out[5:0];
  endtask

  // March C- takes ten accesses a word, 2560 dac_clk cycles
  task automatic bist_wait_done(output logic [5:0] status);
    int polls = 0;
    int ready = bist_started + 2600;
    if (cyc < ready) u_jtag.idle(int'((ready - cyc) * period_ns / tck_ns) + 1);
    do begin
      if (polls > 0) u_jtag.idle(8);
      bist_status(status);
      polls += 1;
    end while (status[0] !== 1'b1 && polls < 40);
    if (status[0] !== 1'b1) fail($sformatf("BIST not done, status %b", status));
  endtask

  task automatic expect_window_error(string when);
    bit [31:0] data;
    bit        error;
    int        start;
    int        stop;
    reg_read(window_address(1, 0, 5), data, error, start, stop);
    checks += 1;
    if (!error) fail($sformatf("window read %s answered OKAY", when));
  endtask

  // --------------------------------------------------------------------------
  // Figures of the workload
  // --------------------------------------------------------------------------
  task automatic print_figures();
    int latency [PHASES];
    int low = 99;
    int high = -1;
    int intervals = 0;
    int interval_sum = 0;
    int span = window_end - window_start;

    for (int p = 0; p < PHASES; p++) begin
      latency[p] = -1;
      for (int lag = 1; lag <= 16 && latency[p] < 0; lag++) begin
        bit same = 1;
        int compared = 0;
        for (int n = window_start; n < window_end; n++) begin
          if (!hist_valid[(n - lag) % HISTORY]) continue;
          compared += 1;
          if (lsb_out[p][n % HISTORY] !== lsb_in[p][(n - lag) % HISTORY]) begin
            same = 0;
            break;
          end
        end
        if (same && compared > 100) latency[p] = lag;
      end
      if (latency[p] < low) low = latency[p];
      if (latency[p] > high) high = latency[p];
    end
    if (low < 0) fail("latency not found in every phase");

    foreach (accept_cycles[i]) begin
      if (i == 0 || accept_cycles[i] < window_start || accept_cycles[i] >= window_end) continue;
      if (accept_cycles[i-1] < window_start) continue;
      interval_sum += accept_cycles[i] - accept_cycles[i-1];
      intervals += 1;
    end
    if (intervals == 0) fail("no feedback inside the measuring window");

    $display("FIGURE sample_words_per_kcycle %0d", (1000 * valid_words_checked) / span);
    $display("FIGURE feedback_interval_cycles %0d", intervals ? (interval_sum + intervals - 1) / intervals : 0);
    $display("FIGURE latency_cycles %0d", high);
    $display("FIGURE latency_spread_cycles %0d", high - low);
  endtask

  // --------------------------------------------------------------------------
  // Runs
  // --------------------------------------------------------------------------
  task automatic run_workload();
    int stop;
    stim_mode = STIM_TONES;
    roundtrip = 120;
    reg_write(ADDR_GAIN, 32'h7E35);
    check_register(ADDR_GAIN);
    wait_until(release_edge + QUIET + 8 + roundtrip + 40);
    window_start = cyc;
    stop = cyc + 2200;

    // Sums of phase 7 and the counters read alongside the traffic
    for (int k = 0; cyc < stop; k++) begin
      int bounds[$];
      if (k < CELLS) check_word(3, 1, k, bounds);
      if (k % 8 == 0 || k >= CELLS) begin
        check_counters();
        check_status(0);
      end
    end
    window_end = cyc;

    // Phase 0 read while the last feedbacks and drain finish
    reg_write(ADDR_CONTROL, 32'h1);
    check_tile_sums(0, 0);
    settle();
    check_counters();
    expect_equal("feedbacks accepted", learner.fb_accepted, capture_cycles.size());
    print_figures();
  endtask

  task automatic run_reset_dac();
    bit [31:0] data;
    bit        error;
    bit        aborted;
    int        start;
    int        stop;
    int        in_flight;

    stim_mode = STIM_RANDOM;
    roundtrip = 300;
    reg_write(ADDR_GAIN, 32'h8400);
    wait_accepted(2, 2000);

    // Reset with captures in flight, and a read while it lasts
    in_flight = fb_plan.num();
    $display("dac reset with %0d feedbacks in flight", in_flight);
    if (in_flight < 5) fail("bench: too few captures in flight at the reset");
    @(negedge dac_clk);
    dac_rst_request = 1;
    wait (in_reset);
    dac_cycles(4);
    reg_read(ADDR_GAIN, data, error, start, stop);
    checks += 1;
    if (!error) fail("read during dac reset answered OKAY");
    @(negedge dac_clk);
    dac_rst_request = 0;
    roundtrip = 100;

    // Write in the first hclk cycle after the internal release
    wait (!in_reset);
    while (ahb_busy) @(negedge hclk);
    ahb_busy = 1;
    @(negedge hclk);
    u_ahb.transfer_now(1, ADDR_GAIN, 3'b010, 32'h5A5A, data, error, aborted);
    checks += 1;
    if (error || aborted) fail("write in the first cycle after the dac reset not completed");
    else learner.write_register(ADDR_GAIN, 32'h5A5A);
    ahb_busy = 0;
    check_register(ADDR_GAIN);
    check_register(ADDR_CONTROL);
    check_counters();

    // Feedback of the old captures returns and is dropped
    wait_until(release_edge + 300 + 40);
    $display("feedbacks dropped after the reset %0d", learner.fb_dropped);
    if (learner.fb_dropped == 0) fail("bench: no old feedback returned after the reset");
    expect_equal("accepted after the reset", learner.fb_accepted, 0);
    check_counters();

    // Sums from the reset on, read after a second drain while traffic goes on
    wait_accepted(2 * learner.drain_limit() + 1, 3000);
    check_tile_sums(0, 1);
    check_counters();
  endtask

  task automatic run_reset_ahb();
    stim_mode = STIM_RANDOM;
    roundtrip = 100;
    for (int attempt = 0; attempt < 16; attempt++) begin
      bit [31:0] data;
      bit        error;
      bit        aborted;
      bit [15:0] value = (learner.period + 16'($urandom_range(1, 30))) % 32;
      bit [15:0] address = window_address($urandom_range(0, 3), $urandom_range(0, 1), $urandom_range(0, 77));

      // Window read cut by hresetn after a few cycles
      while (ahb_busy) @(negedge hclk);
      ahb_busy = 1;
      @(negedge hclk);
      fork
        u_ahb.transfer_now(0, address, 3'b010, 0, data, error, aborted);
        begin
          repeat (1 + attempt % 8) @(negedge hclk);
          hresetn = 0;
        end
      join
      @(negedge hclk);
      checks += 1;
      if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0 || ahb_hrdata !== 32'd0) begin
        fail($sformatf("AHB outputs during hresetn: ready %b resp %b data %h", ahb_hreadyout, ahb_hresp, ahb_hrdata));
      end
      repeat (attempt % 3) @(negedge hclk);

      // Write in the first cycle after the release, then read back
      hresetn = 1;
      u_ahb.transfer_now(1, ADDR_PERIOD, 3'b010, {16'd0, value}, data, error, aborted);
      checks += 1;
      if (error || aborted) fail("write in the first cycle after hresetn not completed");
      else learner.write_register(ADDR_PERIOD, {16'd0, value});
      ahb_busy = 0;
      check_register(ADDR_PERIOD);
      dac_cycles($urandom_range(0, 40) + 80 * (attempt % 2));
    end
    wait_accepted(2 * learner.drain_limit() + 1, 3000);
    check_tile_sums(1, 0);
    check_counters();
  endtask

  task automatic run_reset_tap();
    logic [31:0] data;
    bit          error;
    int          start;
    int          stop;

    stim_mode = STIM_RANDOM;
    roundtrip = 100;
    u_jtag.reset_by_tms();
    bist_run(1);
    u_jtag.idle(4);
    check_status(1);
    expect_window_error("during BIST");

    // trst_n alone aborts the run
    @(negedge tck);
    trst_n = 0;
    @(negedge tck);
    trst_n = 1;
    tap_instruction(IR_BIST_STATUS);
    u_jtag.shift_dr(6, 0, data);
    expect_equal("BIST_STATUS after trst_n", data[5:0], 0);
    check_status(0);
    reg_read(window_address(2, 1, 3), data, error, start, stop);
    checks += 1;
    if (error) fail("window read after the BIST abort answered ERROR");
    learner.bist_end();
    tap_bypass();

    // The first drain writes fresh sums through the SRAMs
    wait_accepted(2 * learner.drain_limit() + 1, 3000);
    check_tile_sums(1, 1);
    check_counters();
  endtask

  task automatic run_roundtrip(bit late);
    real average;
    int  count;
    stim_mode = STIM_RANDOM;
    roundtrip = RETIRE + late;
    if (late) wait_until(release_edge + QUIET + 8 + RETIRE + 12 * 36);
    else wait_accepted(2 * learner.drain_limit() + 1, RETIRE + 3000);
    count = capture_cycles.size();
    average = real'(capture_cycles[count-1] - capture_cycles[0]) / real'(count - 1);
    $display("capture interval reached %.2f cycles over %0d captures", average, count);
    if (!late && count <= 2 * DEPTH) fail($sformatf("bench: only %0d captures, not every index twice", count));

    // Traffic goes on; the drains before bound the sums read
    if (late) begin
      settle();
      check_counters();
      expect_equal("feedbacks accepted", learner.fb_accepted, 0);
      expect_equal("feedbacks dropped", learner.fb_dropped, capture_cycles.size());
    end else begin
      check_tile_sums(2, 0);
      check_counters();
      expect_equal("feedbacks accepted", fb_kind_accepted[FB_NORMAL], fb_kind_count[FB_NORMAL]);
    end
  endtask

  task automatic run_fb_errors();
    stim_mode = STIM_RANDOM;
    roundtrip = 150;
    adc_wild_percent = 20;
    reg_write(ADDR_PERIOD, 40);
    reg_write(ADDR_GAIN, 32'hFFFF);
    wait_accepted(2 * learner.drain_limit() + 1, 4000);
    check_tile_sums(2, 1);
    check_counters();
    for (int kind = 1; kind < 5; kind++) begin
      $display("feedback kind %0d sent %0d accepted %0d", kind, fb_kind_count[kind], fb_kind_accepted[kind]);
      if (fb_kind_count[kind] == 0) fail($sformatf("bench: no feedback of kind %0d sent", kind));
      expect_equal($sformatf("accepted feedbacks of kind %0d", kind), fb_kind_accepted[kind], 0);
    end
    expect_equal("normal feedbacks accepted", fb_kind_accepted[FB_NORMAL], fb_kind_count[FB_NORMAL]);
  endtask

  task automatic run_regs();
    bit [31:0] data;
    bit        error;
    int        start;
    int        stop;
    bit [15:0] read_only [6] = '{ADDR_ID, ADDR_STATUS, ADDR_ACCEPTED, ADDR_DROPPED, ADDR_CAPTURES, ADDR_DRAINS};
    bit [15:0] writable [4] = '{ADDR_CONTROL, ADDR_PERIOD, ADDR_DRAIN, ADDR_GAIN};
    bit [15:0] unmapped [5] = '{16'h0028, 16'h0100, 16'h0FFC, 16'h2000, 16'hFFFC};

    // Reset values, then captures held off
    liveness = 0;
    check_register(ADDR_ID);
    check_register(ADDR_CONTROL);
    check_register(ADDR_PERIOD);
    check_register(ADDR_DRAIN);
    check_register(ADDR_GAIN);
    check_status(0);
    check_counters();
    reg_write(ADDR_CONTROL, 32'h1);

    // Write and read back
    foreach (writable[i]) begin
      bit [31:0] patterns [3] = '{32'hFFFF_FFFF, 32'h0000_0000, $urandom};
      foreach (patterns[j]) begin
        bit [31:0] value = patterns[j];
        if (writable[i] == ADDR_CONTROL) value[1] = 0;
        reg_write(writable[i], value);
        check_register(writable[i]);
      end
    end

    // Errors: read-only, window, unmapped, size and alignment
    foreach (read_only[i]) begin
      ahb(1, read_only[i], 32'hFFFF_FFFF, data, error, start, stop);
      checks += 1;
      if (!error) fail($sformatf("write to read-only 0x%04h answered OKAY", read_only[i]));
    end
    ahb(1, window_address(0, 0, 1), 32'h1234, data, error, start, stop);
    checks += 1;
    if (!error) fail("write to the SRAM window answered OKAY");
    foreach (unmapped[i]) begin
      ahb(i % 2, unmapped[i], 32'h1, data, error, start, stop);
      checks += 1;
      if (!error) fail($sformatf("access to unmapped 0x%04h answered OKAY", unmapped[i]));
    end
    for (int size = 0; size < 8; size++) begin
      if (size == 2) continue;
      ahb(size % 2, ADDR_GAIN, 32'h0123, data, error, start, stop, 3'(size));
      checks += 1;
      if (!error) fail($sformatf("access of size %0d answered OKAY", size));
    end
    for (int offset = 1; offset < 4; offset++) begin
      ahb(offset % 2, ADDR_GAIN | 16'(offset), 32'h0456, data, error, start, stop);
      checks += 1;
      if (!error) fail($sformatf("misaligned access 0x%04h answered OKAY", ADDR_GAIN | 16'(offset)));
    end
    check_register(ADDR_GAIN);
    for (int r = 0; r < 4; r++) begin
      int bounds[$];
      check_word(r, r % 2, CELLS + r * 16, bounds);
    end

    // Traffic: one drain, restart, one drain more
    reg_write(ADDR_PERIOD, 32);
    reg_write(ADDR_DRAIN, 16);
    reg_write(ADDR_GAIN, 32'h7A00);
    reg_write(ADDR_CONTROL, 32'h3);
    liveness = 1;
    stim_mode = STIM_RANDOM;
    roundtrip = 100;
    wait_accepted(learner.drain_limit() + learner.drain_limit() / 2, 3000);
    reg_write(ADDR_CONTROL, 32'h7);
    check_register(ADDR_CONTROL);
    wait_accepted(2 * learner.drain_limit() + 1, 2000);
    settle();
    check_register(ADDR_CONTROL);
    check_counters();
    check_tile_sums(3, 0);

    // dac_rst_n at several points of a read
    liveness = 0;
    for (int delay = 0; delay < 12; delay++) begin
      bit [31:0] value = 32'h1000 + delay;
      int        bounds[$];
      longint    values[$];
      bit        known;
      bit [15:0] address = ADDR_GAIN;
      int        cell_index = delay * 6;
      reg_write(ADDR_GAIN, value);
      if (delay % 2) begin
        address = window_address(3, 0, cell_index);
        learner.word_candidates(6, cell_index, cyc, cyc, values, bounds, known);
        if (!known) fail("bench: SRAM word unknown before the reset");
      end
      fork
        reg_read(address, data, error, start, stop);
        begin
          dac_cycles(delay);
          dac_reset_pulse(4);
        end
      join
      wait (!in_reset);
      dac_cycles(4);
      checks += 1;
      if (error) continue;
      if (delay % 2 == 0 && data != value && data != 32'h8000) begin
        fail($sformatf("GAIN read cut by dac reset returned OKAY with 0x%0h", data));
      end
      if (delay % 2 == 1) begin
        bit found = 0;
        foreach (values[v]) if (longint'($signed(data)) == values[v]) found = 1;
        if (!found) fail($sformatf("window read cut by dac reset returned OKAY with %0d", $signed(data)));
      end
    end
    check_register(ADDR_GAIN);
    check_status(0);
  endtask

  task automatic run_mbist(bit fault);
    logic [5:0] status;
    liveness = 0;
    u_jtag.reset_by_tms();
    bist_status(status);
    expect_equal("BIST_STATUS before run", status, 0);

    bist_run(1);
    u_jtag.idle(2);
    check_status(1);
    expect_window_error("during BIST");
    tap_bypass();
    bist_wait_done(status);
    if (fault) expect_equal("BIST_STATUS with a stuck bit", status, {1'b1, 4'b1111, 1'b1});
    else expect_equal("BIST_STATUS", status, {1'b1, 4'b0000, 1'b1});
    bist_run(0);
    learner.bist_end();
    bist_status(status);
    expect_equal("BIST_STATUS after run falls", status, {1'b0, fault ? 4'b1111 : 4'b0000, 1'b0});
    check_status(0);
    check_register(ADDR_CONTROL);
  endtask

  task automatic run_dem_off();
    // Midscale through an ideal converter gives zero sums
    stim_mode = STIM_MID;
    adc_ideal = 1;
    roundtrip = 90;
    wait_accepted(learner.drain_limit() + 1, 3000);
    settle();
    for (int i = 0; i < 16; i++) begin
      bit [31:0] data;
      bit        error;
      int        start;
      int        stop;
      int        r = i % 4;
      int        b = i / 8;
      int        k = $urandom_range(0, CELLS - 1);
      reg_read(window_address(r, b, k), data, error, start, stop);
      checks += 1;
      if (error || data != 0) fail($sformatf("midscale sum SRAM %0d word %0d is %0d", r, 128 * b + k, $signed(data)));
    end

    // Thermometer order, then DEM on, both with gaps in the samples
    stim_mode = STIM_RANDOM;
    adc_ideal = 0;
    gap_percent = 8;
    reg_write(ADDR_CONTROL, 32'h2);
    dac_cycles(700);
    reg_write(ADDR_CONTROL, 32'h3);
    dac_cycles(700);
    check_counters();
  endtask

  // --------------------------------------------------------------------------
  // Main
  // --------------------------------------------------------------------------
  localparam int WATCHDOG_US = 60;

  initial begin
    void'($value$plusargs("test=%s", test));
    fork
      begin
        #(WATCHDOG_US * 1000.0);
        $display("MISMATCH watchdog after %0d us", WATCHDOG_US);
        $display("BENCH FAIL");
        $finish;
      end
    join_none
    start_run();
    case (test)
      "workload":       run_workload();
      "reset_dac":      run_reset_dac();
      "reset_ahb":      run_reset_ahb();
      "reset_tap":      run_reset_tap();
      "roundtrip_max":  run_roundtrip(0);
      "roundtrip_late": run_roundtrip(1);
      "fb_errors":      run_fb_errors();
      "regs":           run_regs();
      "mbist":          run_mbist(0);
      "mbist_fault":    run_mbist(1);
      "dem_off":        run_dem_off();
      default:          fail($sformatf("unknown test %s", test));
    endcase
    finish_run();
  end

endmodule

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

  real  tck_ns = 20.0;

  initial begin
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
  bit               observe_checking = 0;

  dem_path_model    path = new();
  dem_learner_model learner = new();

  // Sample stimulus
  localparam int STIM_RANDOM = 0;
  localparam int STIM_TONES  = 1;
  localparam int STIM_HOLD   = 2;
  int               stim_mode = STIM_RANDOM;
  bit [13:0]        hold_code [PHASES];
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
  int               fb_kind_count [8];
  int               fb_kind_accepted [8];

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

  // Selection counts of each cell while the codes are held
  bit               spread_on = 0;
  int               spread_samples [PHASES];
  int               spread_hits [PHASES][CELLS];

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
    wait (!observe_checking);
    if (u_ahb.protocol_errors != 0) begin
      errors += u_ahb.protocol_errors;
      $display("MISMATCH %0d AHB protocol errors", u_ahb.protocol_errors);
    end
    if (u_jtag.protocol_errors != 0) begin
      errors += u_jtag.protocol_errors;
      $display("MISMATCH %0d JTAG protocol errors", u_jtag.protocol_errors);
    end
    if (learner.overlap_seen) fail("bench: a drain started while another could still run");
    if (learner.revise_conflict) fail("bench: a feedback met a capture in flight in a way the model cannot follow");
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
        STIM_HOLD: code = hold_code[p];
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
    learner.observe.advance_to(n - OBSERVE_LAG);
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
      if (spread_on && n - last_reset_edge > 12 && out_code[p][n % HISTORY] == hold_code[p]) begin
        spread_samples[p] += 1;
        for (int k = 0; k < CELLS; k++) spread_hits[p][k] += got[k];
      end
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

    // Feedback sent ahead of the capture and accepted after all
    foreach (learner.revised[r]) begin
      for (int m = learner.revised[r]; m < n; m++) begin
        hist_accepted[m % HISTORY] += 1;
        hist_dropped[m % HISTORY] -= 1;
      end
      accept_cycles.push_back(learner.revised[r]);
    end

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
  // Selection frequency by code
  // --------------------------------------------------------------------------
  // A cell of a tree of capacity C is selected with probability n / C for a
  // count n. The bound is five binomial sigmas plus the rounding of the split
  // tables, at most 1/128 at each unequal split on the cell's path divided by
  // the capacity below it, which stays under 1/64.
  localparam real SPREAD_SIGMAS   = 5.0;
  localparam real SPREAD_ROUNDING = 1.0 / 64.0;

  task automatic count_spread(bit [13:0] codes [PHASES]);
    hold_code = codes;
    stim_mode = STIM_HOLD;
    for (int p = 0; p < PHASES; p++) begin
      spread_samples[p] = 0;
      for (int k = 0; k < CELLS; k++) spread_hits[p][k] = 0;
    end
    spread_on = 1;
  endtask

  function automatic void check_spread(int least);
    real worst = 0.0;
    int  outside = 0;
    spread_on = 0;
    for (int p = 0; p < PHASES; p++) begin
      if (spread_samples[p] < least) begin
        fail($sformatf("bench: %0d words of code %0d counted in phase %0d", spread_samples[p], hold_code[p], p));
        continue;
      end
      for (int k = 0; k < CELLS; k++) begin
        int  capacity = (k < 63) ? 63 : 15;
        int  count = (k < 63) ? int'(hold_code[p][13:8]) : int'(hold_code[p][7:4]);
        real expected = real'(count) / real'(capacity);
        real seen = real'(spread_hits[p][k]) / real'(spread_samples[p]);
        real sigma = $sqrt(expected * (1.0 - expected) / real'(spread_samples[p]));
        real bound = SPREAD_SIGMAS * sigma + SPREAD_ROUNDING;
        real error = (seen > expected) ? seen - expected : expected - seen;
        checks += 1;
        if (error > bound) begin
          outside += 1;
          fail($sformatf("phase %0d cell %0d selected %.4f of %0d words, count %0d of %0d expects %.4f +- %.4f",
                         p, k, seen, spread_samples[p], count, capacity, expected, bound));
        end
        if (error / bound > worst) worst = error / bound;
      end
    end
    $display("selection frequency: %0d words a phase, %0d cells outside their bound, largest error %.2f of its bound",
             spread_samples[0], outside, worst);
  endfunction

  // --------------------------------------------------------------------------
  // Feedback plans
  // --------------------------------------------------------------------------
  localparam int FB_NORMAL   = 0;
  localparam int FB_EARLY    = 1;
  localparam int FB_UNKNOWN  = 2;
  localparam int FB_WRONGGEN = 3;
  localparam int FB_REPEAT   = 4;
  localparam int FB_INDEX    = 5;
  localparam int FB_STALE    = 6;
  localparam int FB_PROBE    = 7;

  function automatic void plan(int cycle, bit [5:0] tag, bit [127:0] data, int kind);
    if (fb_plan.exists(cycle)) begin
      fail("bench: two feedbacks planned in one cycle");
      return;
    end
    fb_plan[cycle] = '{tag: tag, data: data, kind: kind};
  endfunction

  function automatic void schedule_feedback(int n, bit [5:0] tag, bit [127:0] data);
    int due = n + roundtrip;

    // Answered already, by a feedback sent ahead of its capture
    if (learner.tag_accepted[tag[4:0]]) return;
    if (test == "fb_observe") begin
      observe_schedule(n, tag, data);
      return;
    end
    plan(due, tag, data, FB_NORMAL);
    if (test != "fb_errors" || capture_cycles.size() < 3) return;
    case (capture_cycles.size() % 5)
      1: plan(accept_due_before(due) + 10, tag, data, FB_EARLY);
      2: plan(due + 16, {1'b0, 5'd31}, data, FB_UNKNOWN);
      3: plan(accept_due_before(due) + 33, {~tag[5], tag[4:0]}, data, FB_WRONGGEN);
      4: plan(due + 20, tag, data, FB_REPEAT);
      0: begin
        if ((capture_cycles.size() / 5) % 2) plan(due + 32, {1'b0, 5'(DEPTH - 1)}, data, FB_STALE);
        else plan(due + 32, {1'($urandom), 5'($urandom_range(DEPTH, 31))}, data, FB_INDEX);
      end
    endcase
  endfunction

  // Feedback of fb_observe: round trips in turn, captures held for probes,
  // and one index answered late, after it has been captured twice more
  localparam int LATE_TRIP = 50;

  typedef struct {
    int         cycle;
    bit [5:0]   tag;
    bit [127:0] data;
  } held_t;

  int               trip_queue [$];
  bit               hold_captures = 0;
  held_t            held [$];
  int               late_stage = 0;
  held_t            late_first;
  int               late_cycle = NEVER;

  function automatic void observe_schedule(int n, bit [5:0] tag, bit [127:0] data);
    int trip = roundtrip;
    if (late_stage == 1 && tag[4:0] == 0) begin
      late_first = '{cycle: n, tag: tag, data: data};
      late_stage = 2;
      return;
    end
    if (late_stage == 2 && tag[4:0] == late_first.tag[4:0]) begin
      late_stage = 3;
    end else if (late_stage == 3 && tag[4:0] == late_first.tag[4:0]) begin
      if (tag != late_first.tag) fail("bench: late feedback's index not captured twice since");
      late_cycle = n + LATE_TRIP;
      plan(late_cycle, late_first.tag, data, FB_PROBE);
      late_stage = 4;
      return;
    end
    if (trip_queue.size() > 0) begin
      trip = trip_queue.pop_front();
    end else if (hold_captures) begin
      held.push_back('{cycle: n, tag: tag, data: data});
      return;
    end
    plan(n + trip, tag, data, FB_NORMAL);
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
    bit observed = write && (address == ADDR_ROUND_MAX || address == ADDR_DROP_CAUSE);
    while (ahb_busy) @(negedge hclk);
    ahb_busy = 1;
    start = cyc;
    if (observed) learner.observe.hold(start + 1);
    u_ahb.transfer(write, address, size, wdata, rdata, error);
    stop = cyc;
    if (write && !error) begin
      learner.write_register(address, wdata);
    end
    if (observed) begin
      if (error) learner.observe.release_hold();
      else learner.observe.write(address, wdata, start + 1, stop);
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

  // --------------------------------------------------------------------------
  // Feedback observation registers
  // --------------------------------------------------------------------------
  bit [15:0] causes_seen = 0;

  function automatic string observe_name(bit [15:0] address);
    case (address)
      ADDR_ROUND_TRIP: return "FB_ROUND_TRIP";
      ADDR_ROUND_MAX:  return "FB_ROUND_MAX";
      default:         return "FB_DROP_CAUSE";
    endcase
  endfunction

  // Any value that the model held after an edge of the access is right
  task automatic check_observe(bit [15:0] address, bit [31:0] data, int start, int stop);
    bit found = 0;
    while (learner.observe.done < stop) @(negedge dac_clk);
    for (int e = start; e <= stop && !found; e++) found = learner.observe.holds(address, data, e);
    checks += 1;
    if (address == ADDR_DROP_CAUSE) causes_seen[data[11:8]] = 1;
    if (!found) begin
      fail($sformatf("%s read 0x%08h, model holds %s after edge %0d and %s after edge %0d", observe_name(address),
                     data, learner.observe.allowed(address, start), start, learner.observe.allowed(address, stop), stop));
    end
  endtask

  // Every access to the three registers goes through one process, which
  // keeps the compiled bench small. A read now is started in the coming hclk
  // cycle, as the first access after a reset, and a read held uses the bus
  // that the caller holds already, at the falling hclk edge where it stands.
  localparam int OBSERVE_READ     = 0;
  localparam int OBSERVE_WRITE    = 1;
  localparam int OBSERVE_READ_NOW = 2;
  localparam int OBSERVE_HELD     = 3;

  bit        observe_request = 0;
  int        observe_kind;
  bit [15:0] observe_address;
  bit [31:0] observe_data;
  string     observe_when;

  initial forever begin
    bit [31:0] data;
    bit        error;
    bit        aborted;
    int        start;
    int        stop;
    wait (observe_request);
    aborted = 0;
    if (observe_kind == OBSERVE_READ || observe_kind == OBSERVE_WRITE) begin
      ahb(observe_kind == OBSERVE_WRITE, observe_address, observe_data, data, error, start, stop);
    end else begin
      if (observe_kind == OBSERVE_READ_NOW) begin
        while (ahb_busy) @(negedge hclk);
        ahb_busy = 1;
        @(negedge hclk);
      end
      start = cyc;
      u_ahb.transfer_now(0, observe_address, 3'b010, 0, data, error, aborted);
      stop = cyc;
      if (observe_kind == OBSERVE_READ_NOW) ahb_busy = 0;
    end
    checks += 1;
    if (error || aborted) begin
      fail($sformatf("%s of %s%s answered ERROR or cut", observe_kind == OBSERVE_WRITE ? "write" : "read",
                     observe_name(observe_address), observe_when));
    end

    // The caller goes on at once, so that its next access can follow
    observe_data = data;
    observe_checking = 1;
    observe_request = 0;
    if (!error && !aborted && observe_kind != OBSERVE_WRITE) check_observe(observe_address, data, start, stop);
    observe_checking = 0;
  end

  task automatic observe_access(input int kind, input bit [15:0] address, inout bit [31:0] data,
                                input string when = "");
    observe_kind = kind;
    observe_address = address;
    observe_data = data;
    observe_when = when;
    observe_request = 1;
    wait (!observe_request);
    data = observe_data;
  endtask

  task automatic read_observe(input bit [15:0] address, output bit [31:0] data);
    observe_access(OBSERVE_READ, address, data);
  endtask

  task automatic observe_write(bit [15:0] address, bit [31:0] data);
    observe_access(OBSERVE_WRITE, address, data);
  endtask

  task automatic check_observe_all();
    bit [31:0] data;
    for (int a = 0; a < 3; a++) observe_access(OBSERVE_READ, ADDR_ROUND_TRIP + 16'(4 * a), data);
  endtask

  // Values of the map, read from the three registers; the first read is
  // started in the coming hclk cycle when now is set
  task automatic expect_observe_reset(string when, bit now = 0);
    bit [31:0] data;
    for (int a = 0; a < 3; a++) begin
      bit [15:0] address = (a == 0) ? ADDR_ROUND_MAX : (a == 1) ? ADDR_ROUND_TRIP : ADDR_DROP_CAUSE;
      observe_access((now && a == 0) ? OBSERVE_READ_NOW : OBSERVE_READ, address, data, {" ", when});
      if (address == ADDR_DROP_CAUSE) expect_no_cause_but_stale($sformatf("FB_DROP_CAUSE %s", when), data);
      else expect_equal($sformatf("%s %s", observe_name(address), when), data, 32'hFFFF_FFF8);
    end
  endtask

  // Feedback of captures from before a dac reset can only be stale
  function automatic void expect_no_cause_but_stale(string what, bit [31:0] data);
    checks += 1;
    if (data != 0 && data != 32'h0000_0202) fail($sformatf("%s got 0x%0h expected 0x0 or 0x202", what, data));
  endfunction

  // Reads of the three registers, the first in the coming hclk cycle
  task automatic observe_first_reads(string when);
    bit [31:0] data;
    observe_access(OBSERVE_READ_NOW, ADDR_ROUND_MAX, data, {" ", when});
    observe_access(OBSERVE_READ, ADDR_ROUND_TRIP, data);
    observe_access(OBSERVE_READ, ADDR_DROP_CAUSE, data);
  endtask

  // Drops of an index past the depth, so that the flags are not all zero
  task automatic plan_strays(int count, int from);
    for (int j = 0; j < count; j++) begin
      int cycle = from + 41 * j;
      while (fb_plan.exists(cycle)) cycle += 1;
      plan(cycle, {1'b0, 5'd31}, 0, FB_UNKNOWN);
    end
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
    for (int kind = 0; kind < 8; kind++) begin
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

  task automatic tap_instruction(bit [3:0] instruction, bit go_on = 0, int pause_after = -1);
    logic [3:0] captured;
    u_jtag.shift_ir(instruction, captured, go_on, pause_after);
    checks += 1;
    if (captured !== 4'b0001) fail($sformatf("Capture-IR gave %b", captured));
  endtask

  // An IR scan from Capture-IR straight to Update-IR loads the captured
  // 4'b0001, which selects BYPASS
  task automatic tap_bypass();
    logic [31:0] out;
    bit   [31:0] pattern = $urandom;
    u_jtag.shift(1, 0, 0, out);
    u_jtag.shift_dr(16, pattern, out);
    expect_equal("BYPASS shift", out[15:0], {pattern[14:0], 1'b0});
  endtask

  int bist_started = 0;

  task automatic bist_run(bit run);
    logic [31:0] out;
    if (run) learner.bist_begin();

    // IR scan through Pause after its last bit
    tap_instruction(IR_BIST_CTRL, 0, 3);
    u_jtag.shift_dr(1, {31'd0, run}, out);
    bist_started = cyc;
    if (!run && learner.bist_owner) learner.bist_end(cyc);
  endtask

  // Update-IR goes on to Select-DR-Scan without Run-Test/Idle; both scans
  // pause halfway
  task automatic bist_status(output logic [5:0] status);
    logic [31:0] out;
    tap_instruction(IR_BIST_STATUS, 1, 1);
    u_jtag.shift_dr(6, 0, out, 2);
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
    check_observe_all();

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
    expect_observe_reset("after the dac reset");

    // Feedback of the old captures returns and is dropped
    wait_until(release_edge + 300 + 40);
    $display("feedbacks dropped after the reset %0d", learner.fb_dropped);
    if (learner.fb_dropped == 0) fail("bench: no old feedback returned after the reset");
    expect_equal("accepted after the reset", learner.fb_accepted, 0);
    check_counters();
    expect_stale_only("old feedback after the dac reset");

    // Sums from the reset on, read after a second drain while traffic goes on
    wait_accepted(2 * learner.drain_limit() + 1, 3000);
    check_tile_sums(0, 1);
    check_counters();

    // A second reset in mid-traffic; the three registers are read first
    check_observe_all();
    in_flight = fb_plan.num();
    if (in_flight == 0) fail("bench: no capture in flight at the second reset");
    dac_reset_pulse(6);
    wait (!in_reset);
    expect_observe_reset("after the second dac reset", 1);
    wait_until(release_edge + roundtrip + 40);
    expect_stale_only("old feedback after the second dac reset");
    check_counters();
  endtask

  // Every drop since the reset was of a tag not captured since
  task automatic expect_stale_only(string when);
    bit [31:0] data;
    read_observe(ADDR_DROP_CAUSE, data);
    expect_equal($sformatf("FB_DROP_CAUSE %s", when), data, 32'h0000_0202);
    read_observe(ADDR_ROUND_TRIP, data);
    expect_equal($sformatf("FB_ROUND_TRIP %s", when), data, 32'hFFFF_FFF8);
  endtask

  task automatic run_reset_ahb();
    stim_mode = STIM_RANDOM;
    roundtrip = 100;
    plan_strays(3, cyc + 20);
    dac_cycles(200);
    check_observe_all();
    cut_by_hresetn(16, 1);
    check_observe_all();
    wait_accepted(2 * learner.drain_limit() + 1, 3000);
    check_tile_sums(1, 0);
    check_counters();
    check_observe_all();
  endtask

  // Window reads cut by hresetn, each followed by a write in the first cycle
  // after the release. A read result that arrives after the new request has
  // been raised must not complete the write.
  task automatic cut_by_hresetn(int attempts, bit observe_first = 0);
    for (int attempt = 0; attempt < attempts; attempt++) begin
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

      // Write in the first cycle after the release, then read back. Every
      // other time a feedback observation register is read first.
      hresetn = 1;
      if (observe_first && attempt % 2) begin
        observe_access(OBSERVE_HELD, ADDR_ROUND_TRIP + 16'(4 * ((attempt / 2) % 3)), data, " after hresetn");
      end
      u_ahb.transfer_now(1, ADDR_PERIOD, 3'b010, {16'd0, value}, data, error, aborted);
      checks += 1;
      if (error || aborted) fail("write in the first cycle after hresetn not completed");
      else learner.write_register(ADDR_PERIOD, {16'd0, value});
      ahb_busy = 0;
      check_register(ADDR_PERIOD);
      dac_cycles($urandom_range(0, 40) + 80 * (attempt % 2));
    end
  endtask

  task automatic run_reset_tap();
    logic [31:0] data;
    bit          error;
    int          start;
    int          stop;

    stim_mode = STIM_RANDOM;
    roundtrip = 100;
    plan_strays(3, cyc + 20);
    u_jtag.reset_by_tms();

    // The first drain clears the restart flag. Captures stop around the BIST,
    // so that no drain comes due and takes the flag again.
    wait_accepted(learner.drain_limit(), 2000);
    reg_write(ADDR_CONTROL, 32'h1);
    check_register(ADDR_CONTROL);
    bist_run(1);
    u_jtag.idle(4);
    check_status(1);
    expect_window_error("during BIST");
    check_observe_all();

    // trst_n alone aborts the run and sets the restart flag
    @(negedge tck);
    trst_n = 0;
    @(negedge tck);
    trst_n = 1;
    learner.bist_end(cyc);
    observe_first_reads("after trst_n");
    check_register(ADDR_CONTROL);
    reg_write(ADDR_CONTROL, 32'h3);
    tap_instruction(IR_BIST_STATUS);
    u_jtag.shift_dr(6, 0, data);
    expect_equal("BIST_STATUS after trst_n", data[5:0], 0);
    check_status(0);
    reg_read(window_address(2, 1, 3), data, error, start, stop);
    checks += 1;
    if (error) fail("window read after the BIST abort answered ERROR");
    tap_bypass();

    // The next drain writes fresh sums over what the BIST left
    wait_accepted(2 * learner.drain_limit(), 3000);
    wait_until(learner.drain_start[$] + DRAIN_SPAN);
    check_tile_sums(1, 1);
    check_counters();

    // trst_n again in mid-traffic, with no BIST run
    check_observe_all();
    @(negedge tck);
    trst_n = 0;
    @(negedge tck);
    trst_n = 1;
    observe_first_reads("after trst_n in mid-traffic");
    wait_accepted(learner.fb_accepted + 2, 1000);
    check_observe_all();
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
      bit [31:0] data;
      settle();
      check_counters();
      expect_equal("feedbacks accepted", learner.fb_accepted, 0);
      expect_equal("feedbacks dropped", learner.fb_dropped, capture_cycles.size());

      // Dropped one cycle past the retire timer, as stale or, where the
      // index was taken again meanwhile, of another generation
      read_observe(ADDR_ROUND_TRIP, data);
      expect_equal("FB_ROUND_TRIP with every feedback late", data, 32'hFFFF_FFF8);
      read_observe(ADDR_ROUND_MAX, data);
      expect_equal("FB_ROUND_MAX with every feedback late", data, 32'hFFFF_FFF8);
      read_observe(ADDR_DROP_CAUSE, data);
      expect_equal("FB_DROP_CAUSE STALE flag after late feedback", data[CAUSE_STALE], 1);
      expect_equal("FB_DROP_CAUSE INDEX and SPACING flags after late feedback",
                   {data[CAUSE_SPACING], data[CAUSE_INDEX]}, 0);
      if (data[11:8] != 4'b0010 && data[11:8] != 4'b0100) fail($sformatf("late feedback dropped for causes %b", data[11:8]));
    end else begin
      bit [31:0] data;
      check_tile_sums(2, 0);
      check_counters();
      expect_equal("feedbacks accepted", fb_kind_accepted[FB_NORMAL], fb_kind_count[FB_NORMAL]);

      // R = D x 32 accepted
      read_observe(ADDR_ROUND_TRIP, data);
      expect_equal("FB_ROUND_TRIP at R = D x 32", data, RETIRE);
      read_observe(ADDR_ROUND_MAX, data);
      expect_equal("FB_ROUND_MAX at R = D x 32", data, RETIRE);
      read_observe(ADDR_DROP_CAUSE, data);
      expect_equal("FB_DROP_CAUSE at R = D x 32", data, 0);
    end
  endtask

  task automatic run_fb_errors();
    bit [31:0] data;
    int        stop;
    stim_mode = STIM_RANDOM;
    roundtrip = 150;
    adc_wild_percent = 20;
    reg_write(ADDR_PERIOD, 40);
    reg_write(ADDR_GAIN, 32'hFFFF);

    // Drop causes read alongside the traffic, with clears that meet drops
    stop = cyc + 4000;
    for (int k = 0; learner.fb_accepted < 2 * learner.drain_limit() + 1 && cyc < stop; k++) begin
      read_observe(ADDR_DROP_CAUSE, data);
      if (k % 5 == 4) observe_write(ADDR_DROP_CAUSE, $urandom_range(1, 15));
      if (k % 16 == 15) begin
        read_observe(ADDR_ROUND_TRIP, data);
        read_observe(ADDR_ROUND_MAX, data);
      end
      if (k % 32 == 31) observe_write(ADDR_ROUND_MAX, $urandom);
    end
    wait_accepted(2 * learner.drain_limit() + 1, 4000);
    check_tile_sums(2, 1);
    check_counters();
    check_observe_all();
    wait (!observe_checking);
    for (int c = 0; c < 4; c++) begin
      if (!causes_seen[1 << c]) fail($sformatf("bench: no drop read with cause bit %0d alone", c));
    end
    begin
      bit two = 0;
      for (int v = 0; v < 16; v++) if ($countones(v) == 2 && causes_seen[v]) two = 1;
      if (!two) fail("bench: no drop read with two causes");
    end
    $display("drop causes read %b, clears that met a drop %0d", causes_seen, learner.observe.clears_meeting_drops);
    if (learner.observe.clears_meeting_drops == 0) fail("bench: no clear of the drop flags met a drop");
    for (int kind = 1; kind < 7; kind++) begin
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
    bit [15:0] read_only [7] = '{ADDR_ID, ADDR_STATUS, ADDR_ACCEPTED, ADDR_DROPPED, ADDR_CAPTURES, ADDR_DRAINS,
                                 ADDR_ROUND_TRIP};
    bit [15:0] writable [4] = '{ADDR_CONTROL, ADDR_PERIOD, ADDR_DRAIN, ADDR_GAIN};
    bit [15:0] unmapped [5] = '{16'h0034, 16'h0100, 16'h0FFC, 16'h2000, 16'hFFFC};

    // Reset values, then captures held off
    liveness = 0;
    check_register(ADDR_ID);
    check_register(ADDR_CONTROL);
    check_register(ADDR_PERIOD);
    check_register(ADDR_DRAIN);
    check_register(ADDR_GAIN);
    check_status(0);
    check_counters();
    expect_observe_reset("after reset");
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

    // Feedback observation: a write sets -8, flags clear by 1, causes stay
    for (int j = 0; j < 3; j++) begin
      bit [31:0] value = (j == 0) ? 32'hFFFF_FFFF : $urandom;
      observe_write(ADDR_ROUND_MAX, value);
      read_observe(ADDR_ROUND_MAX, data);
      expect_equal("FB_ROUND_MAX after a write", data, 32'hFFFF_FFF8);
      observe_write(ADDR_DROP_CAUSE, value);
      read_observe(ADDR_DROP_CAUSE, data);
      expect_equal("FB_DROP_CAUSE after a write", data, 0);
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
    read_observe(ADDR_ROUND_TRIP, data);
    expect_equal("FB_ROUND_TRIP after traffic", data, roundtrip);
    read_observe(ADDR_ROUND_MAX, data);
    expect_equal("FB_ROUND_MAX after traffic", data, roundtrip);
    read_observe(ADDR_DROP_CAUSE, data);
    observe_write(ADDR_ROUND_MAX, 0);
    read_observe(ADDR_ROUND_MAX, data);
    expect_equal("FB_ROUND_MAX cleared after traffic", data, 32'hFFFF_FFF8);
    read_observe(ADDR_ROUND_TRIP, data);
    expect_equal("FB_ROUND_TRIP kept by the clear", data, roundtrip);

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
    expect_observe_reset("after the dac resets");
  endtask

  // The run is given a dac_clk of 4 ns, slower than hclk. The TAP then costs
  // fewer simulated cycles, and a window read outlasts the gap in a request
  // that hresetn cuts, which a dac_clk at speed never shows.
  task automatic run_mbist();
    logic [5:0]  status;
    logic [31:0] out;
    bit   [3:0]  faulty = 4'b0000;
    int          stuck;
    int          ram;
    bit   [31:0] data;
    bit          error;
    int          start;
    int          stop;

    // SRAMs with the model's planted fault
    if ($value$plusargs("sram_stuck_bit=%d", stuck)) begin
      faulty = 4'b1111;
      if ($value$plusargs("sram_stuck_ram=%d", ram)) faulty = 4'(1 << ram);
    end

    stim_mode = STIM_RANDOM;
    roundtrip = 100;
    u_jtag.reset_by_tms();
    bist_status(status);
    expect_equal("BIST_STATUS before run", status, 0);

    // The first drain comes due during the BIST and waits for its end
    bist_run(1);
    u_jtag.idle(2);
    check_status(1);
    expect_window_error("during BIST");
    tap_bypass();
    wait_accepted(learner.drain_limit() + 2, 3000);
    check_status(1);
    check_register(ADDR_DRAINS);
    bist_wait_done(status);
    expect_equal("BIST_STATUS", status, {1'b1, faulty, 1'b1});

    // Capture-DR straight to Update-DR keeps the run bit
    tap_instruction(IR_BIST_CTRL);
    u_jtag.shift_dr(0, 0, out);
    bist_status(status);
    expect_equal("BIST_STATUS after an empty update", status, {1'b1, faulty, 1'b1});

    bist_run(0);
    bist_status(status);
    expect_equal("BIST_STATUS after run falls", status, {1'b0, faulty, 1'b0});
    check_status(0);

    // Sums of the held drain
    settle();
    check_register(ADDR_CONTROL);
    check_counters();
    for (int r = 0; r < 4; r++) begin
      for (int i = 0; i < 4; i++) begin
        int bounds[$];
        check_word(r, i % 2, $urandom_range(0, CELLS - 1), bounds);
      end
    end

    // Window reads cut by hresetn, here with dac_clk slower than hclk
    cut_by_hresetn(8);

    // A dac reset aborts the run, and the run bit left set starts no new one
    bist_run(1);
    u_jtag.idle(2);
    dac_reset_pulse(4);
    wait (!in_reset);
    dac_cycles(8);
    check_status(0);
    reg_read(window_address(0, 0, 3), data, error, start, stop);
    checks += 1;
    if (error) fail("window read after a dac reset during BIST answered ERROR");
    bist_status(status);
    expect_equal("BIST_STATUS after a dac reset", status, {1'b1, 4'b0000, 1'b0});
    bist_run(0);
    check_register(ADDR_CONTROL);
  endtask

  function automatic bit [13:0] code_of(int msb_count, int mid_count, int lsb);
    return {6'(msb_count), 4'(mid_count), 4'(lsb)};
  endfunction

  task automatic run_dem_off();
    bit [13:0] first [PHASES];
    bit [13:0] second [PHASES];

    // MSB counts 1, 31, 32, 33, 47 and 62 and mid counts 1, 7, 8, 9 and 14
    // each stand in two tiles
    first = '{code_of(1, 1, 0), code_of(31, 7, 1), code_of(32, 8, 2), code_of(33, 9, 3),
              code_of(47, 14, 4), code_of(62, 2, 5), code_of(16, 4, 6), code_of(2, 13, 7)};
    second = '{code_of(33, 8, 8), code_of(62, 1, 9), code_of(1, 14, 10), code_of(47, 9, 11),
               code_of(32, 7, 12), code_of(31, 3, 13), code_of(48, 11, 14), code_of(15, 5, 15)};

    // Held codes through an ideal converter give zero sums
    adc_ideal = 1;
    roundtrip = 90;
    count_spread(first);
    wait_accepted(learner.drain_limit() + 1, 3000);
    settle();
    check_spread(1000);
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
      if (error || data != 0) fail($sformatf("sum of held codes SRAM %0d word %0d is %0d", r, 128 * b + k, $signed(data)));
    end

    count_spread(second);
    dac_cycles(900);
    check_spread(800);

    // Thermometer order, then DEM on, both with gaps in the samples
    stim_mode = STIM_RANDOM;
    adc_ideal = 0;
    gap_percent = 8;
    reg_write(ADDR_CONTROL, 32'h2);
    dac_cycles(400);
    reg_write(ADDR_CONTROL, 32'h3);
    dac_cycles(400);
    check_counters();
  endtask

  // --------------------------------------------------------------------------
  // Feedback observation at its limits
  // --------------------------------------------------------------------------
  // The run is given a dac_clk of 0.5 ns, five cycles to one of hclk, so that
  // the two clocks keep one phase and every access started at a falling hclk
  // edge lands at the same dac_clk edge after it.

  // Waits for the next capture and returns its cycle
  task automatic next_capture(output int cycle);
    int count = capture_cycles.size();
    int limit = cyc + 4000;
    while (capture_cycles.size() == count && cyc < limit) @(negedge dac_clk);
    if (capture_cycles.size() == count) fail("bench: no capture within 4000 cycles");
    cycle = capture_cycles[$];
  endtask

  localparam int OBSERVE_PERIOD = 160;

  // R = -8 dropped and R = -7 accepted, on the capture after the next
  task automatic observe_negative();
    bit [31:0] data;
    int        previous;
    int        target;
    int        index = 0;
    bit [5:0]  tag;

    roundtrip = 40;
    next_capture(previous);
    next_capture(previous);
    target = previous + OBSERVE_PERIOD;
    if (previous - capture_cycles[$-1] != OBSERVE_PERIOD) fail("bench: captures not yet at their period");
    if (learner.tag_capture_cycle[index] != previous) fail("bench: last capture not on index 0");
    tag = {!learner.tag_gen[index], 5'(index)};
    plan(target - 8, tag, {$urandom, $urandom, $urandom, $urandom}, FB_PROBE);
    plan(target - 7, tag, {$urandom, $urandom, $urandom, $urandom}, FB_PROBE);

    // The largest R cleared between the last accept and R = -7
    wait_until(previous + roundtrip + OBSERVE_DELAY + 2);
    if (!learner.surely_free(index, target - DECIDE_AHEAD - 1)) fail("bench: index 0 not known free at the predicted capture");
    observe_write(ADDR_ROUND_MAX, $urandom);
    if (cyc >= target - 7) fail("bench: FB_ROUND_MAX cleared too late for R = -7");

    next_capture(previous);
    if (previous != target || learner.tag_capture_cycle[index] != target || learner.tag_gen[index] != tag[5]) begin
      fail($sformatf("bench: capture at %0d, predicted at %0d with tag %h", previous, target, tag));
    end
    read_observe(ADDR_ROUND_TRIP, data);
    expect_equal("FB_ROUND_TRIP at R = -7", data, 32'hFFFF_FFF9);
    read_observe(ADDR_ROUND_MAX, data);
    expect_equal("FB_ROUND_MAX at R = -7", data, 32'hFFFF_FFF9);
    read_observe(ADDR_DROP_CAUSE, data);
    expect_equal("FB_DROP_CAUSE causes at R = -8", data[11:8], 4'b0010);

    // A positive R next, with no write between
    wait_until(target + OBSERVE_PERIOD + roundtrip + OBSERVE_DELAY + 2);
    read_observe(ADDR_ROUND_MAX, data);
    expect_equal("FB_ROUND_MAX after R = -7 and R = 40", data, roundtrip);
    read_observe(ADDR_ROUND_TRIP, data);
    expect_equal("FB_ROUND_TRIP after R = -7 and R = 40", data, roundtrip);
  endtask

  // A feedback of index 0 sent after that index has been captured twice
  // more is taken as the answer to the newest capture
  task automatic observe_late();
    bit [31:0] data;
    int        limit;
    late_stage = 1;
    limit = cyc + 3 * RETIRE;
    while (late_stage < 4 && cyc < limit) @(negedge dac_clk);
    if (late_stage < 4) fail($sformatf("bench: late feedback stage %0d reached", late_stage));
    wait_until(late_cycle + OBSERVE_DELAY + 2);
    $display("late feedback %0d cycles after its own capture, %0d after the newest", late_cycle - late_first.cycle, LATE_TRIP);
    read_observe(ADDR_ROUND_TRIP, data);
    expect_equal("FB_ROUND_TRIP of a feedback late by two captures", data, LATE_TRIP);
    read_observe(ADDR_ROUND_MAX, data);
    read_observe(ADDR_DROP_CAUSE, data);
    check_counters();
  endtask

  // The largest of several round trips, then its clearing; captures after
  // these are held for the probes
  task automatic observe_largest();
    bit [31:0] data;
    int        trips [6] = '{210, 530, 140, 690, 100, 310};
    int        largest = 0;
    int        start;
    int        last;
    foreach (trips[t]) begin
      trip_queue.push_back(trips[t]);
      if (trips[t] > largest) largest = trips[t];
    end
    hold_captures = 1;
    next_capture(start);
    last = start + OBSERVE_PERIOD * 6 + largest + OBSERVE_DELAY + 2;
    while (cyc < last) begin
      read_observe(ADDR_ROUND_MAX, data);
      read_observe(ADDR_ROUND_TRIP, data);
      dac_cycles(40);
    end
    wait_until(last);
    read_observe(ADDR_ROUND_MAX, data);
    expect_equal("FB_ROUND_MAX over several feedbacks", data, largest);
    observe_write(ADDR_ROUND_MAX, 32'h0);
    read_observe(ADDR_ROUND_MAX, data);
    expect_equal("FB_ROUND_MAX after its clearing", data, 32'hFFFF_FFF8);
    read_observe(ADDR_ROUND_TRIP, data);
    expect_equal("FB_ROUND_TRIP after the clearing of FB_ROUND_MAX", data, 32'(learner.observe.trip_last));
  endtask

  // One trial: a probe feedback offset cycles after a falling hclk edge, and
  // a write from that edge on; returns the register read after it
  task automatic sweep_trial(input bit [15:0] address, input int offset, input bit [5:0] tag,
                             output bit [31:0] data, output int first, output int stop);
    bit [31:0] rdata;
    bit        error;
    bit        aborted;
    while (ahb_busy) @(negedge hclk);
    ahb_busy = 1;
    repeat (6) @(negedge hclk);
    first = cyc;
    plan(first + offset, tag, {$urandom, $urandom, $urandom, $urandom}, FB_PROBE);
    learner.observe.hold(first + 1);
    u_ahb.transfer_now(1, address, 3'b010, 32'hF, rdata, error, aborted);
    stop = cyc;
    ahb_busy = 0;
    checks += 1;
    if (error || aborted) begin
      learner.observe.release_hold();
      fail($sformatf("write to %s in a sweep answered ERROR", observe_name(address)));
    end else begin
      learner.observe.write(address, 32'hF, first + 1, stop);
    end
    wait_until(first + offset + OBSERVE_DELAY + 1);
    read_observe(address, data);
  endtask

  // First offset at which the probe is seen after the write
  function automatic int sweep_step(string what, bit seen [], int low);
    int step = -1;
    foreach (seen[k]) begin
      if (seen[k] && step < 0) step = low + k;
      if (!seen[k] && step >= 0) fail($sformatf("%s sweep: offset %0d seen before the write again", what, low + k));
    end
    if (step <= low || step < 0) fail($sformatf("%s sweep does not span the write's edge", what));
    return step;
  endfunction

  // The write's edge swept over a drop's and an accept's edge, one edge a
  // trial. A drop or an accept at the write's edge wins, so both sweeps must
  // turn at one offset, and that offset must lie within the access.
  localparam int SWEEP_LOW  = 1;
  localparam int SWEEP_HIGH = 24;

  task automatic observe_sweeps();
    bit        drop_seen [SWEEP_HIGH - SWEEP_LOW + 1];
    bit        accept_seen [SWEEP_HIGH - SWEEP_LOW + 1];
    int        stops [SWEEP_HIGH - SWEEP_LOW + 1];
    int        drop_step;
    int        accept_step;
    bit [31:0] data;
    int        first;
    int        stop;

    for (int k = SWEEP_LOW; k <= SWEEP_HIGH; k++) begin
      sweep_trial(ADDR_DROP_CAUSE, k, {1'b0, 5'd31}, data, first, stop);
      drop_seen[k - SWEEP_LOW] = data[CAUSE_INDEX];
      stops[k - SWEEP_LOW] = stop - first;
    end
    for (int k = SWEEP_LOW; k <= SWEEP_HIGH; k++) begin
      held_t probe;
      int    limit = cyc + 2000;
      while (held.size() == 0 && cyc < limit) @(negedge dac_clk);
      if (held.size() == 0) begin
        fail("bench: no held capture for the sweep");
        break;
      end
      probe = held.pop_back();
      while (held.size() > 0 && cyc - held[0].cycle > RETIRE / 2) void'(held.pop_front());
      sweep_trial(ADDR_ROUND_MAX, k, probe.tag, data, first, stop);
      accept_seen[k - SWEEP_LOW] = (data == 32'(first + k - probe.cycle));
      if (!accept_seen[k - SWEEP_LOW]) expect_equal("FB_ROUND_MAX in a sweep", data, 32'hFFFF_FFF8);
    end
    drop_step = sweep_step("drop and FB_DROP_CAUSE write", drop_seen, SWEEP_LOW);
    accept_step = sweep_step("accept and FB_ROUND_MAX write", accept_seen, SWEEP_LOW);
    $display("same-edge sweeps: the drop flag stays from offset %0d, the accepted R from offset %0d",
             drop_step, accept_step);
    if (drop_step != accept_step) begin
      fail($sformatf("a drop or accept at the write's edge: drop flag kept from offset %0d, R kept from offset %0d",
                     drop_step, accept_step));
    end
    if (drop_step > 0 && drop_step + OBSERVE_DELAY > stops[drop_step - SWEEP_LOW]) begin
      fail($sformatf("sweep: write lands past its access, %0d edges after its start", drop_step + OBSERVE_DELAY));
    end
  endtask

  task automatic run_fb_observe();
    stim_mode = STIM_RANDOM;
    reg_write(ADDR_PERIOD, OBSERVE_PERIOD);
    observe_negative();
    observe_late();
    observe_largest();
    observe_sweeps();
    check_counters();
    check_observe_all();
  endtask

  // --------------------------------------------------------------------------
  // Zero sums
  // --------------------------------------------------------------------------
  // An ideal converter with GAIN 2.0 gives a zero residual for every
  // feedback, so every word of the correlation windows must read 0.
  task automatic run_zero_sums();
    int unknown = 0;
    int wrong = 0;
    adc_ideal = 1;
    stim_mode = STIM_RANDOM;
    roundtrip = 100;
    reg_write(ADDR_GAIN, 32'h8000);
    wait_accepted(2 * learner.drain_limit() + 1, 4000);
    settle();
    check_register(ADDR_DRAINS);
    if (learner.drain_start.size() < 2) fail($sformatf("bench: %0d drains before the read-out", learner.drain_start.size()));
    for (int r = 0; r < 4; r++) begin
      for (int b = 0; b < 2; b++) begin
        for (int k = 0; k < CELLS; k++) begin
          bit [31:0] data;
          bit        error;
          int        start;
          int        stop;
          longint    values[$];
          int        bounds[$];
          bit        known;
          reg_read(window_address(r, b, k), data, error, start, stop);
          checks += 1;
          learner.word_candidates(2 * r + b, k, start, stop, values, bounds, known);
          if (!known) fail($sformatf("bench: SRAM %0d word %0d unknown to the model after the drains", r, 128 * b + k));
          if (error) begin
            fail($sformatf("window read SRAM %0d word %0d answered ERROR", r, 128 * b + k));
          end else if ($isunknown(u_ahb.last_hrdata)) begin
            unknown += 1;
            fail($sformatf("SRAM %0d phase %0d cell %0d reads unknown %h", r, 2 * r + b, k, u_ahb.last_hrdata));
          end else if (data != 0 || (known && (values.size() == 0 || values[0] != 0))) begin
            wrong += 1;
            fail($sformatf("SRAM %0d phase %0d cell %0d sum %0d, expected 0", r, 2 * r + b, k, $signed(data)));
          end
        end
      end
    end
    $display("zero sums: %0d words read, %0d unknown, %0d not zero", 8 * CELLS, unknown, wrong);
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
      "mbist":          run_mbist();
      "dem_off":        run_dem_off();
      "fb_observe":     run_fb_observe();
      "zero_sums":      run_zero_sums();
      default:          fail($sformatf("unknown test %s", test));
    endcase
    finish_run();
  end

endmodule

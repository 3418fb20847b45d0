// ----------------------------------------------------------------------------
// ahb_xing_tb.sv  AHB request crossing against hresetn and wire delays
// ----------------------------------------------------------------------------

`timescale 1ps/100fs

module ahb_xing_tb;

  localparam real DAC_PERIOD   = 833.0;
  localparam real HCLK_PERIOD  = 2500.0;
  localparam real DAC_START    = 0.3;
  localparam real HCLK_START   = 100.0;
  localparam int  PHASES       = 100;
  localparam int  PHASE_STEP   = 25;
  localparam int  LATENCY      = 3;
  localparam int  SETTLE       = 30;
  localparam int  MISS_LIMIT   = 3;

  localparam logic [1:0] HTRANS_IDLE   = 2'b00;
  localparam logic [1:0] HTRANS_NONSEQ = 2'b10;

  typedef struct packed {
    logic        write;
    logic [15:0] addr;
    logic [31:0] data;
  } access_t;

  localparam access_t DRAIN_WRITE  = '{write: 1'b1, addr: 16'h000C, data: 32'h0000_0040};
  localparam access_t DRAIN_READ   = '{write: 1'b0, addr: 16'h000C, data: 32'h0000_0000};
  localparam access_t PERIOD_WRITE = '{write: 1'b1, addr: 16'h0008, data: 32'h0000_0123};
  localparam access_t GAIN_READ    = '{write: 1'b0, addr: 16'h0010, data: 32'h0000_0000};

  // ==========================================================================
  // Clocks
  // ==========================================================================
  // dac_clk edges fall on tenths of a ps (0.3 past a multiple of 833), and
  // every hclk edge and wire delay on whole ps, so no field or request ever
  // changes at the same instant as the edge that samples it.
  logic dac_clk  = 1'b0;
  logic hclk     = 1'b0;
  logic hclk_run = 1'b0;

  initial begin
    #(DAC_START);
    forever begin
      dac_clk = 1'b1;
      #(DAC_PERIOD / 2.0);
      dac_clk = 1'b0;
      #(DAC_PERIOD / 2.0);
    end
  end

  always begin
    wait (hclk_run);
    hclk = 1'b1;
    #(HCLK_PERIOD / 2.0);
    hclk = 1'b0;
    #(HCLK_PERIOD / 2.0);
  end

  // ==========================================================================
  // Both halves of the crossing
  // ==========================================================================
  logic        hresetn = 1'b0;
  logic        dac_rst = 1'b1;
  logic        hsel    = 1'b0;
  logic [15:0] haddr   = '0;
  logic [1:0]  htrans  = HTRANS_IDLE;
  logic        hwrite  = 1'b0;
  logic [2:0]  hsize   = 3'b010;
  logic [31:0] hwdata  = '0;
  logic [31:0] hrdata;
  logic        hreadyout;
  logic        hresp;

  // Crossing wires at u_ahb (ahb_) and at u_xing (xing_)
  logic        ahb_xreq;
  logic [15:0] ahb_xaddr;
  logic        ahb_xwrite;
  logic [31:0] ahb_xwdata;
  logic        ahb_xack;
  logic [31:0] ahb_xrdata;
  logic        ahb_xerr;
  logic        xing_xreq;
  logic [15:0] xing_xaddr;
  logic        xing_xwrite;
  logic [31:0] xing_xwdata;
  logic        xing_xack;
  logic [31:0] xing_xrdata;
  logic        xing_xerr;

  // Register interface
  logic        acc_valid;
  logic        acc_write;
  logic [15:0] acc_addr;
  logic [31:0] acc_wdata;
  logic        acc_done  = 1'b0;
  logic [31:0] acc_rdata = '0;
  logic        acc_err   = 1'b0;

  dem_ahb_slave u_ahb (
    .hclk      (hclk),
    .hresetn   (hresetn),
    .hsel      (hsel),
    .haddr     (haddr),
    .htrans    (htrans),
    .hwrite    (hwrite),
    .hsize     (hsize),
    .hwdata    (hwdata),
    .hready    (hreadyout),
    .hrdata    (hrdata),
    .hreadyout (hreadyout),
    .hresp     (hresp),
    .xreq      (ahb_xreq),
    .xaddr     (ahb_xaddr),
    .xwrite    (ahb_xwrite),
    .xwdata    (ahb_xwdata),
    .xack      (ahb_xack),
    .xrdata    (ahb_xrdata),
    .xerr      (ahb_xerr)
  );

  dem_ahb_xing u_xing (
    .dac_clk   (dac_clk),
    .dac_rst   (dac_rst),
    .xreq      (xing_xreq),
    .xaddr     (xing_xaddr),
    .xwrite    (xing_xwrite),
    .xwdata    (xing_xwdata),
    .xack      (xing_xack),
    .xrdata    (xing_xrdata),
    .xerr      (xing_xerr),
    .acc_valid (acc_valid),
    .acc_write (acc_write),
    .acc_addr  (acc_addr),
    .acc_wdata (acc_wdata),
    .acc_done  (acc_done),
    .acc_rdata (acc_rdata),
    .acc_err   (acc_err)
  );

  // ==========================================================================
  // Wire delays
  // ==========================================================================
  // Transport delays, one per bit, in ps
  int unsigned delay_xreq;
  int unsigned delay_xaddr  [16];
  int unsigned delay_xwrite;
  int unsigned delay_xwdata [32];
  int unsigned delay_xack;
  int unsigned delay_xrdata [32];
  int unsigned delay_xerr;

  always @(ahb_xreq)    xing_xreq   <= #(delay_xreq) ahb_xreq;
  always @(ahb_xwrite)  xing_xwrite <= #(delay_xwrite) ahb_xwrite;
  always @(xing_xack)   ahb_xack    <= #(delay_xack) xing_xack;
  always @(xing_xerr)   ahb_xerr    <= #(delay_xerr) xing_xerr;

  for (genvar bit_index = 0; bit_index < 16; bit_index++) begin : address_wires
    always @(ahb_xaddr[bit_index])
      xing_xaddr[bit_index] <= #(delay_xaddr[bit_index]) ahb_xaddr[bit_index];
  end

  for (genvar bit_index = 0; bit_index < 32; bit_index++) begin : data_wires
    always @(ahb_xwdata[bit_index])
      xing_xwdata[bit_index] <= #(delay_xwdata[bit_index]) ahb_xwdata[bit_index];
    always @(xing_xrdata[bit_index])
      ahb_xrdata[bit_index] <= #(delay_xrdata[bit_index]) xing_xrdata[bit_index];
  end

  task automatic set_delays(int unsigned request, int unsigned field, int unsigned acknowledge);
    delay_xreq   = request;
    delay_xwrite = field;
    delay_xack   = acknowledge;
    delay_xerr   = acknowledge;
    foreach (delay_xaddr[bit_index]) delay_xaddr[bit_index] = field;
    foreach (delay_xwdata[bit_index]) delay_xwdata[bit_index] = field;
    foreach (delay_xrdata[bit_index]) delay_xrdata[bit_index] = acknowledge;
  endtask

  // Request 150, address and data 60, address bit 3 20, write 100
  task automatic delays_request_150();
    set_delays(150, 60, 200);
    foreach (delay_xrdata[bit_index]) delay_xrdata[bit_index] = (bit_index * 71) % 800;
    delay_xaddr[3] = 20;
    delay_xwrite   = 100;
    delay_xerr     = 300;
  endtask

  // Fields spread below a request of 400 ps
  task automatic delays_request_400();
    set_delays(400, 0, 300);
    foreach (delay_xaddr[bit_index]) delay_xaddr[bit_index] = (bit_index * 97 + 5) % 390;
    foreach (delay_xwdata[bit_index]) delay_xwdata[bit_index] = (bit_index * 61 + 17) % 395;
    foreach (delay_xrdata[bit_index]) delay_xrdata[bit_index] = (bit_index * 37) % 250;
    delay_xwrite = 250;
    delay_xerr   = 120;
  endtask

  // Fields spread below a request at the bound
  task automatic delays_request_830();
    set_delays(830, 0, 830);
    foreach (delay_xaddr[bit_index]) delay_xaddr[bit_index] = (bit_index * 131 + 11) % 820;
    foreach (delay_xwdata[bit_index]) delay_xwdata[bit_index] = (bit_index * 53 + 29) % 825;
    foreach (delay_xrdata[bit_index]) delay_xrdata[bit_index] = (bit_index * 71) % 800;
    delay_xwrite = 790;
    delay_xerr   = 500;
  endtask

  // ==========================================================================
  // Register file model
  // ==========================================================================
  // Answers each acc_valid with one acc_done LATENCY edges later. An access
  // taken with model_hold set is held past that until model_release.
  logic        model_busy    = 1'b0;
  logic        model_holding = 1'b0;
  logic        model_hold    = 1'b0;
  logic        model_release = 1'b0;
  int          model_count   = 0;
  access_t     model_access;
  logic [31:0] model_registers [16];
  access_t     performed [$];

  string run_name;
  int    phase;
  int    run_misses;
  int    total_misses = 0;
  int    checks       = 0;
  int    miss_limit   = MISS_LIMIT;

  // +miss_limit=N shows more MISS lines of each run
  initial void'($value$plusargs("miss_limit=%d", miss_limit));

  task automatic miss(string text);
    run_misses++;
    total_misses++;
    if (run_misses <= miss_limit) $display("MISS %s phase %0d: %s", run_name, phase, text);
  endtask

  function automatic string show(access_t access);
    return $sformatf("%s addr=0x%04h data=0x%08h", access.write ? "write" : "read",
                     access.addr, access.data);
  endfunction

  initial foreach (model_registers[index]) model_registers[index] = '0;

  always @(posedge dac_clk) begin
    acc_done <= 1'b0;
    if (dac_rst) begin
      model_busy    = 1'b0;
      model_holding = 1'b0;
    end else if (acc_valid === 1'b1) begin
      if (model_busy) miss($sformatf("acc_valid while the model is busy with %s", show(model_access)));
      model_access  = '{write: acc_write, addr: acc_addr, data: acc_wdata};
      model_busy    = 1'b1;
      model_holding = model_hold;
      model_hold    = 1'b0;
      model_count   = LATENCY;
    end else if (model_busy) begin
      if (model_count > 1) begin
        model_count--;
      end else if (!model_holding || model_release) begin
        acc_done  <= 1'b1;
        acc_err   <= 1'b0;
        acc_rdata <= model_access.write ? 32'h0 : model_registers[model_access.addr[5:2]];
        if (model_access.write) model_registers[model_access.addr[5:2]] = model_access.data;
        performed.push_back(model_access);
        model_busy    = 1'b0;
        model_holding = 1'b0;
      end
    end
  end

  // ==========================================================================
  // Fields held while the request is pending at u_xing
  // ==========================================================================
  // From the rise of the request at u_xing's input, the fields there must
  // not change until u_xing takes them (start) or its synchronizer shows
  // the request low. Changes in the time step of the rise count as part of
  // the rise.
  wire  [48:0] xing_fields = {xing_xwrite, xing_xaddr, xing_xwdata};
  logic        fields_pending = 1'b0;
  logic        fields_changed;
  logic [48:0] fields_held;
  realtime     rise_time;
  int          request_rises;

  always @(posedge xing_xreq) begin
    request_rises++;
    fields_pending = 1'b1;
    rise_time      = $realtime;
    fields_held    = xing_fields;
  end

  always @(xing_fields) begin
    if (fields_pending && $realtime == rise_time) begin
      fields_held = xing_fields;
    end else if (fields_pending && xing_fields !== fields_held) begin
      if (!fields_changed) begin
        miss($sformatf("fields at u_xing changed at %0.1f ps, %0.1f ps after the request rose there, from %s to %s",
                       $realtime, $realtime - rise_time, show(fields_held), show(xing_fields)));
      end
      fields_changed = 1'b1;
    end
  end

  always @(negedge u_xing.req_seen) fields_pending = 1'b0;

  // The second request of an episode (DRAIN_COUNT in run C) starts late
  // when u_xing has seen it high at an earlier edge
  int   seen_edges = 0;
  logic drain_late;

  always @(posedge dac_clk) begin
    if (u_xing.start === 1'b1) begin
      fields_pending = 1'b0;
      if (request_rises == 2) drain_late = (seen_edges > 0);
    end
    seen_edges = (u_xing.req_seen === 1'b1) ? seen_edges + 1 : 0;
  end

  // ==========================================================================
  // Bus and episodes
  // ==========================================================================

  // Both halves quiet, hclk started PHASE_STEP ps later for each phase
  task automatic begin_episode(int phase_index);
    phase    = phase_index;
    hclk_run = 1'b0;
    hresetn  = 1'b0;
    dac_rst  = 1'b1;
    hsel     = 1'b0;
    htrans   = HTRANS_IDLE;
    hwdata   = '0;
    #(HCLK_PERIOD + 1.0);

    @(posedge dac_clk);
    #(HCLK_START - DAC_START + phase_index * PHASE_STEP);
    hclk_run = 1'b1;
    repeat (4) @(posedge hclk);
    @(negedge dac_clk);
    dac_rst        = 1'b0;
    model_hold     = 1'b0;
    model_release  = 1'b0;
    performed.delete();
    request_rises  = 0;
    fields_pending = 1'b0;
    fields_changed = 1'b0;
    drain_late     = 1'b0;

    @(negedge hclk);
    hresetn = 1'b1;
    repeat (3) @(negedge hclk);
  endtask

  // Address phase in the cycle ahead, data phase from the next; called at a
  // negedge and returns at the negedge that starts the data phase
  task automatic address_phase(access_t access);
    hsel   = 1'b1;
    htrans = HTRANS_NONSEQ;
    haddr  = access.addr;
    hwrite = access.write;
    hsize  = 3'b010;
    @(negedge hclk);
    hsel   = 1'b0;
    htrans = HTRANS_IDLE;
    hwdata = access.data;
  endtask

  // First hclk edge after which u_ahb drives the request high
  task automatic wait_request(string what, output bit seen);
    seen = 1'b0;
    for (int edge_count = 0; edge_count < 8 && !seen; edge_count++) begin
      @(posedge hclk);
      #1;
      seen = (ahb_xreq === 1'b1);
    end
    if (!seen) miss($sformatf("no request for %s", what));
  endtask

  // hresetn sampled low at the next hclk edge alone
  task automatic pulse_reset();
    @(negedge hclk);
    hresetn = 1'b0;
    @(negedge hclk);
    hresetn = 1'b1;
  endtask

  // Data phase up to its last edge: OKAY, ERROR or none within the limit
  task automatic wait_response(output bit okay, output bit done);
    done = 1'b0;
    okay = 1'b0;
    for (int edge_count = 0; edge_count < 60 && !done; edge_count++) begin
      @(posedge hclk);
      if (hreadyout === 1'b1) begin
        done = 1'b1;
        okay = (hresp === 1'b0);
      end
    end
  endtask

  function automatic bit same(access_t performed_access, access_t sent);
    return performed_access.write === sent.write && performed_access.addr === sent.addr
           && (!sent.write || performed_access.data === sent.data);
  endfunction

  // ==========================================================================
  // Runs A and D, one write of DRAIN_COUNT
  // ==========================================================================
  // With hresetn sampled low at the first edge after the request rises, the
  // write must be performed as sent or not at all. Without it, it must be
  // performed as sent, complete with OKAY and read back.
  task automatic write_run(string name, bit with_reset, bit all_sent);
    int sent_count    = 0;
    int none_count    = 0;
    int other_count   = 0;
    int okay_count    = 0;
    int read_count    = 0;
    int changed_count = 0;
    bit seen;
    bit okay;
    bit done;

    run_name   = name;
    run_misses = 0;
    for (int phase_index = 0; phase_index < PHASES; phase_index++) begin
      begin_episode(phase_index);
      address_phase(DRAIN_WRITE);
      if (with_reset) begin
        wait_request("the write", seen);
        pulse_reset();
      end else begin
        wait_response(okay, done);
        if (done && okay) okay_count++;
        else miss(done ? "the write completed with ERROR" : "the write did not complete");

        // Read-back
        @(negedge hclk);
        address_phase(DRAIN_READ);
        wait_response(okay, done);
        if (done && okay && hrdata === DRAIN_WRITE.data) read_count++;
        else if (!done) miss("the read-back did not complete");
        else miss($sformatf("the read-back completed with %s and 0x%08h", okay ? "OKAY" : "ERROR", hrdata));
      end
      repeat (SETTLE) @(posedge dac_clk);
      if (!with_reset && performed.size() > 0 && same(performed[$], DRAIN_READ)) performed.pop_back();

      checks++;
      if (performed.size() == 0) begin
        none_count++;
        if (all_sent) miss("no access performed");
      end else if (performed.size() == 1 && same(performed[0], DRAIN_WRITE)) begin
        sent_count++;
      end else begin
        other_count++;
        foreach (performed[index]) miss($sformatf("performed %s", show(performed[index])));
      end
      if (fields_changed) changed_count++;
    end
    $display("FIGURE %s: %0d phases, %0d write as sent, %0d none, %0d other, %0d OKAY, %0d read back, %0d with fields changed while pending",
             name, PHASES, sent_count, none_count, other_count, okay_count, read_count, changed_count);
  endtask

  // ==========================================================================
  // Run C, hresetn against a late start, then a new access
  // ==========================================================================
  // The model holds a read of GAIN that hresetn abandons. The write of
  // DRAIN_COUNT follows in the first cycle with hresetn high and is itself
  // abandoned by one cycle of hresetn right after its request rises, and a
  // write of CAPTURE_PERIOD follows in the first cycle with hresetn high
  // again. The held read ends 0 to 3 dac_clk periods after the DRAIN_COUNT
  // request reaches u_xing, so that request starts at the first edge it
  // can, later, or not at all.
  task automatic abandon_run(string name);
    int sent_count    = 0;
    int none_count    = 0;
    int other_count   = 0;
    int okay_count    = 0;
    int late_count    = 0;
    int changed_count = 0;
    int gain_count;
    int drain_count;
    int period_count;
    int wrong_count;
    int release_periods;
    bit seen;
    bit okay;
    bit done;
    bit period_before;

    run_name   = name;
    run_misses = 0;
    for (int phase_index = 0; phase_index < PHASES; phase_index++) begin
      begin_episode(phase_index);
      release_periods = phase_index % 4;
      model_hold = 1'b1;

      fork
        begin
          wait (request_rises == 2);
          #(release_periods * DAC_PERIOD);
          model_release = 1'b1;
        end
      join_none

      // Held read, abandoned
      address_phase(GAIN_READ);
      wait_request("the GAIN read", seen);
      for (int edge_count = 0; edge_count < 20 && !model_busy; edge_count++) @(posedge dac_clk);
      if (!model_busy) miss("the GAIN read was not taken by the model");
      @(negedge hclk);
      pulse_reset();

      // DRAIN_COUNT write, abandoned as its request rises
      address_phase(DRAIN_WRITE);
      wait_request("the DRAIN_COUNT write", seen);
      pulse_reset();

      // CAPTURE_PERIOD write, completed
      address_phase(PERIOD_WRITE);
      wait_response(okay, done);
      period_before = 1'b0;
      foreach (performed[index]) if (same(performed[index], PERIOD_WRITE)) period_before = 1'b1;
      checks++;
      if (done && okay && period_before) okay_count++;
      else if (!done) miss("the CAPTURE_PERIOD write did not complete");
      else if (!okay) miss("the CAPTURE_PERIOD write completed with ERROR");
      else miss("the CAPTURE_PERIOD write completed before the model performed it");

      disable fork;
      model_release = 1'b1;
      repeat (SETTLE) @(posedge dac_clk);

      // Performed accesses
      gain_count   = 0;
      drain_count  = 0;
      period_count = 0;
      wrong_count  = 0;
      foreach (performed[index]) begin
        if (same(performed[index], GAIN_READ) && index == 0) gain_count++;
        else if (same(performed[index], DRAIN_WRITE)) drain_count++;
        else if (same(performed[index], PERIOD_WRITE)) period_count++;
        else begin
          wrong_count++;
          miss($sformatf("performed %s", show(performed[index])));
        end
      end
      checks++;
      if (wrong_count > 0 || gain_count != 1 || drain_count > 1 || period_count != 1) begin
        other_count++;
        if (wrong_count == 0) begin
          miss($sformatf("%0d GAIN reads, %0d DRAIN_COUNT writes, %0d CAPTURE_PERIOD writes performed",
                         gain_count, drain_count, period_count));
        end
      end else if (drain_count == 1) begin
        sent_count++;
        if (drain_late) late_count++;
      end else begin
        none_count++;
      end
      if (fields_changed) changed_count++;
    end
    $display("FIGURE %s: %0d phases, %0d write as sent (%0d started late), %0d none, %0d other, %0d second write OKAY, %0d with fields changed while pending",
             name, PHASES, sent_count, late_count, none_count, other_count, okay_count, changed_count);
  endtask

  // ==========================================================================
  // Runs and verdict
  // ==========================================================================
  initial begin
    delays_request_150();
    write_run("A1 request 150 ps, hresetn", 1'b1, 1'b0);
    delays_request_400();
    write_run("A2 request 400 ps, hresetn", 1'b1, 1'b0);
    delays_request_830();
    write_run("A3 request 830 ps, hresetn", 1'b1, 1'b0);

    set_delays(800, 20, 400);
    abandon_run("C1 request 800 ps, fields 20 ps");

    // A request slower than its bound must still find the fields held
    set_delays(1000, 20, 400);
    abandon_run("C2 request 1000 ps, fields 20 ps");

    delays_request_150();
    write_run("D1 request 150 ps, no hresetn", 1'b0, 1'b1);
    set_delays(0, 0, 0);
    write_run("D2 zero delays, no hresetn", 1'b0, 1'b1);
    write_run("D3 zero delays, hresetn", 1'b1, 1'b1);

    $display("checks %0d, misses %0d", checks, total_misses);
    if (total_misses == 0) $display("AHB XING SIM PASS");
    else $display("AHB XING SIM FAIL");
    $finish;
  end

endmodule

// ----------------------------------------------------------------------------
// dem_tap.sv  IEEE 1149.1 test access port with BIST registers
// ----------------------------------------------------------------------------

module dem_tap (
  input  logic       tck,
  input  logic       trst_n,
  input  logic       tms,
  input  logic       tdi,
  output logic       tdo,
  output logic       bist_run,
  input  logic       bist_done_async,
  input  logic [3:0] bist_fail_async
);

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET,
    RUN_TEST_IDLE,
    SELECT_DR_SCAN,
    CAPTURE_DR,
    SHIFT_DR,
    EXIT1_DR,
    PAUSE_DR,
    EXIT2_DR,
    UPDATE_DR,
    SELECT_IR_SCAN,
    CAPTURE_IR,
    SHIFT_IR,
    EXIT1_IR,
    PAUSE_IR,
    EXIT2_IR,
    UPDATE_IR
  } tap_state_t;

  // Instructions
  localparam logic [3:0] BIST_CTRL   = 4'b1000;
  localparam logic [3:0] BIST_STATUS = 4'b1001;
  localparam logic [3:0] BYPASS      = 4'b1111;

  tap_state_t state;
  tap_state_t next_state;
  logic [3:0] ir_shift;
  logic [3:0] ir;
  logic [5:0] dr_shift;
  logic       bist_done;
  logic [3:0] bist_fail;
  logic       tdo_q;

  // Status synchronizers
  // They carry no reset: the values only reach the status capture, which
  // reads them long after tck has started.
  dem_sync2 u_done_sync (
    .clk (tck),
    .rst (1'b0),
    .d   (bist_done_async),
    .q   (bist_done)
  );

  for (genvar r = 0; r < 4; r++) begin : g_fail_sync
    dem_sync2 u_fail_sync (
      .clk (tck),
      .rst (1'b0),
      .d   (bist_fail_async[r]),
      .q   (bist_fail[r])
    );
  end

  // --------------------------------------------------------------------------
  // Controller
  // --------------------------------------------------------------------------

  always_comb begin
    case (state)
      TEST_LOGIC_RESET: next_state = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    next_state = tms ? SELECT_DR_SCAN   : RUN_TEST_IDLE;
      SELECT_DR_SCAN:   next_state = tms ? SELECT_IR_SCAN   : CAPTURE_DR;
      CAPTURE_DR:       next_state = tms ? EXIT1_DR         : SHIFT_DR;
      SHIFT_DR:         next_state = tms ? EXIT1_DR         : SHIFT_DR;
      EXIT1_DR:         next_state = tms ? UPDATE_DR        : PAUSE_DR;
      PAUSE_DR:         next_state = tms ? EXIT2_DR         : PAUSE_DR;
      EXIT2_DR:         next_state = tms ? UPDATE_DR        : SHIFT_DR;
      UPDATE_DR:        next_state = tms ? SELECT_DR_SCAN   : RUN_TEST_IDLE;
      SELECT_IR_SCAN:   next_state = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       next_state = tms ? EXIT1_IR         : SHIFT_IR;
      SHIFT_IR:         next_state = tms ? EXIT1_IR         : SHIFT_IR;
      EXIT1_IR:         next_state = tms ? UPDATE_IR        : PAUSE_IR;
      PAUSE_IR:         next_state = tms ? EXIT2_IR         : PAUSE_IR;
      EXIT2_IR:         next_state = tms ? UPDATE_IR        : SHIFT_IR;
      UPDATE_IR:        next_state = tms ? SELECT_DR_SCAN   : RUN_TEST_IDLE;
      default:          next_state = TEST_LOGIC_RESET;
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= next_state;
    end
  end

  // --------------------------------------------------------------------------
  // Shift registers
  // --------------------------------------------------------------------------

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      ir_shift <= 4'b0001;
      dr_shift <= 6'h0;
    end else begin
      case (state)
        CAPTURE_IR: ir_shift <= 4'b0001;
        SHIFT_IR:   ir_shift <= {tdi, ir_shift[3:1]};

        CAPTURE_DR: begin
          case (ir)
            BIST_CTRL:   dr_shift <= {5'h0, bist_run};
            BIST_STATUS: dr_shift <= {bist_run, bist_fail, bist_done};
            default:     dr_shift <= 6'h0;
          endcase
        end

        SHIFT_DR: begin
          if (ir == BIST_STATUS) begin
            dr_shift <= {tdi, dr_shift[5:1]};
          end else begin
            dr_shift <= {5'h0, tdi};
          end
        end

        default: begin
        end
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Falling-edge updates and TDO
  // --------------------------------------------------------------------------

  // The instruction and the run bit change on the falling edge of tck in
  // their update states, as 1149.1 sets for parallel outputs. Test-Logic-Reset
  // also clears the run bit, which aborts a BIST.
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      ir       <= BYPASS;
      bist_run <= 1'b0;
    end else begin
      if (state == TEST_LOGIC_RESET) begin
        ir       <= BYPASS;
        bist_run <= 1'b0;
      end else if (state == UPDATE_IR) begin
        ir <= ir_shift;
      end else if (state == UPDATE_DR && ir == BIST_CTRL) begin
        bist_run <= dr_shift[0];
      end
    end
  end

  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo_q <= 1'b0;
    end else if (state == SHIFT_IR) begin
      tdo_q <= ir_shift[0];
    end else if (state == SHIFT_DR) begin
      tdo_q <= dr_shift[0];
    end else begin
      tdo_q <= 1'b0;
    end
  end

  assign tdo = tdo_q;

endmodule

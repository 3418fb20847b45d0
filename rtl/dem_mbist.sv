// ----------------------------------------------------------------------------
// dem_mbist.sv  March C- memory test of the four SRAMs
// ----------------------------------------------------------------------------

module dem_mbist (
  input  logic         clk,
  input  logic         rst,
  input  logic         bist_run_async,
  input  logic [127:0] rdata,
  output logic         bist_sel,
  output logic         bist_ce,
  output logic         bist_we,
  output logic [7:0]   bist_addr,
  output logic [31:0]  bist_wdata,
  output logic         bist_done,
  output logic [3:0]   bist_fail
);

  typedef enum logic [1:0] {
    IDLE,
    MARCH,
    FLUSH,
    FINISHED
  } state_t;

  // March elements, in order:
  //   0 up(w0)  1 up(r0,w1)  2 up(r1,w0)  3 down(r0,w1)  4 down(r1,w0)  5 up(r0)
  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  state_t       state;
  logic         run;
  logic         run_last;
  logic         begin_run;
  logic [2:0]   element;
  logic [7:0]   address;
  logic         second_op;
  logic         op_read;
  logic         op_data;
  logic         element_down;
  logic         element_pair;
  logic         last_op_of_address;
  logic         last_address;
  logic [2:0]   next_element;
  logic         next_down;
  logic         issue_ce;
  logic         issue_we;
  logic         check_0;
  logic         check_1;
  logic         check_2;
  logic         expect_0;
  logic         expect_1;
  logic         expect_2;
  logic [127:0] read_q;
  logic [3:0]   mismatch;

  // Run request
  // The synchronizer and run_last reset to 1, so a run bit still set when a
  // dac reset ends does not start a new test until it is cleared and set again.
  dem_sync2 #(
    .RESET_VALUE (1'b1)
  ) u_run_sync (
    .clk (clk),
    .rst (rst),
    .d   (bist_run_async),
    .q   (run)
  );

  assign begin_run = run && !run_last;

  // --------------------------------------------------------------------------
  // Sequence decode
  // --------------------------------------------------------------------------

  assign element_pair = (element != 3'd0) && (element != LAST_ELEMENT);
  assign element_down = (element == 3'd3) || (element == 3'd4);

  // Reads come first in a pair. Elements 1 to 4 read !element[0] and write
  // element[0], element 0 writes 0 and element 5 reads 0.
  assign op_read = (element == LAST_ELEMENT) || (element_pair && !second_op);
  assign op_data = op_read ? !element[0] : element[0];

  assign last_op_of_address = !element_pair || second_op;
  assign last_address       = element_down ? (address == 8'd0) : (address == 8'd255);
  assign next_element       = element + 3'd1;
  assign next_down          = (next_element == 3'd3) || (next_element == 3'd4);

  assign issue_ce = (state == MARCH);
  assign issue_we = issue_ce && !op_read;

  // --------------------------------------------------------------------------
  // Control
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      state     <= IDLE;
      run_last  <= 1'b1;
      bist_sel  <= 1'b0;
      bist_done <= 1'b0;
      element   <= 3'd0;
      address   <= 8'd0;
      second_op <= 1'b0;
    end else begin
      run_last <= run;

      if (!run) begin
        state     <= IDLE;
        bist_sel  <= 1'b0;
        bist_done <= 1'b0;
      end else begin
        case (state)
          IDLE: begin
            if (begin_run) begin
              state     <= MARCH;
              bist_sel  <= 1'b1;
              bist_done <= 1'b0;
              element   <= 3'd0;
              address   <= 8'd0;
              second_op <= 1'b0;
            end
          end

          MARCH: begin
            if (!last_op_of_address) begin
              second_op <= 1'b1;
            end else begin
              second_op <= 1'b0;
              if (!last_address) begin
                address <= element_down ? address - 8'd1 : address + 8'd1;
              end else if (element == LAST_ELEMENT) begin
                state <= FLUSH;
              end else begin
                element <= next_element;
                address <= next_down ? 8'd255 : 8'd0;
              end
            end
          end

          FLUSH: begin
            if (!check_0 && !check_1 && !check_2) begin
              state     <= FINISHED;
              bist_done <= 1'b1;
            end
          end

          default: begin
          end
        endcase
      end
    end
  end

  // --------------------------------------------------------------------------
  // SRAM port and compare
  // --------------------------------------------------------------------------

  // Read data is registered before the compare because the SRAMs stand far
  // up the west strip and their output comes late in the cycle.
  always_ff @(posedge clk) begin
    if (rst) begin
      bist_ce    <= 1'b0;
      bist_we    <= 1'b0;
      bist_addr  <= 8'd0;
      bist_wdata <= 32'h0;
      check_0    <= 1'b0;
      check_1    <= 1'b0;
      check_2    <= 1'b0;
      expect_0   <= 1'b0;
      expect_1   <= 1'b0;
      expect_2   <= 1'b0;
      read_q     <= 128'h0;
      bist_fail  <= 4'h0;
    end else begin
      bist_ce    <= issue_ce && run;
      bist_we    <= issue_we && run;
      bist_addr  <= address;
      bist_wdata <= {32{op_data}};
      check_0    <= issue_ce && !issue_we && run;
      expect_0   <= op_data;
      check_1    <= check_0;
      expect_1   <= expect_0;
      check_2    <= check_1;
      expect_2   <= expect_1;
      if (check_1) begin
        read_q <= rdata;
      end

      if (begin_run && state == IDLE) begin
        bist_fail <= 4'h0;
      end else if (check_2) begin
        bist_fail <= bist_fail | mismatch;
      end
    end
  end

  always_comb begin
    for (int r = 0; r < 4; r++) begin
      mismatch[r] = read_q[32*r +: 32] != {32{expect_2}};
    end
  end

endmodule

// ----------------------------------------------------------------------------
// dem_jtag_driver.sv  IEEE 1149.1 TAP driver for the testbench
// ----------------------------------------------------------------------------

module dem_jtag_driver (
  input  logic tck,
  output logic tms,
  output logic tdi,
  input  logic tdo
);

  // TDO must be 0 outside Shift-IR and Shift-DR once the TAP has been reset
  bit check_tdo = 0;
  bit shifting = 0;
  int protocol_errors = 0;

  initial begin
    tms = 1;
    tdi = 0;
  end

  // TMS and TDI change on the falling edge, TDO is taken on the rising edge
  task automatic clock(input bit tms_value, input bit tdi_value, output logic tdo_value);
    @(negedge tck);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_value = tdo;
    if (check_tdo && !shifting && tdo_value !== 1'b0) begin
      $display("JTAG %0t  TDO %b outside a shift state", $time, tdo_value);
      protocol_errors += 1;
    end
  endtask

  task automatic idle(input int cycles);
    logic unused;
    repeat (cycles) clock(0, 0, unused);
  endtask

  // Test-Logic-Reset, then Run-Test/Idle
  task automatic reset_by_tms();
    logic unused;
    repeat (6) clock(1, 0, unused);
    clock(0, 0, unused);
    at_select_dr = 0;
  endtask

  // From Run-Test/Idle, or from Select-DR-Scan when the scan before went on
  // to it, through Shift to Run-Test/Idle or Select-DR-Scan. A length of 0
  // goes from Capture straight to Exit1. pause_after >= 0 leaves Shift after
  // that bit for two cycles in Pause, and returns to Shift through Exit2, or
  // goes on to Update after the last bit.
  bit at_select_dr = 0;

  task automatic shift(input bit instruction, input int length, input bit [31:0] data_in,
                       output logic [31:0] data_out, input bit go_on = 0, input int pause_after = -1);
    logic unused;
    logic bit_out;
    bit   last;
    if (!at_select_dr) clock(1, 0, unused);
    if (instruction) clock(1, 0, unused);
    clock(0, 0, unused);
    clock(length == 0, 0, unused);
    data_out = 0;
    for (int i = 0; i < length; i++) begin
      last = (i == length - 1);
      shifting = 1;
      clock(last || i == pause_after, data_in[i], bit_out);
      data_out[i] = bit_out;
      shifting = 0;
      if (i == pause_after) begin
        clock(0, 0, unused);
        clock(0, 0, unused);
        clock(1, 0, unused);
        clock(last, 0, unused);
        if (last) break;
      end else if (last) begin
        clock(1, 0, unused);
      end
    end
    if (length == 0) clock(1, 0, unused);
    clock(go_on, 0, unused);
    at_select_dr = go_on;
  endtask

  task automatic shift_ir(input bit [3:0] instruction, output logic [3:0] captured, input bit go_on = 0,
                          input int pause_after = -1);
    logic [31:0] data_out;
    shift(1, 4, {28'd0, instruction}, data_out, go_on, pause_after);
    captured = data_out[3:0];
  endtask

  task automatic shift_dr(input int length, input bit [31:0] data_in, output logic [31:0] data_out,
                          input int pause_after = -1);
    shift(0, length, data_in, data_out, 0, pause_after);
  endtask

endmodule

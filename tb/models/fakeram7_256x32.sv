// ----------------------------------------------------------------------------
// fakeram7_256x32.sv  Simulation model of the 256x32 SRAM macro
// ----------------------------------------------------------------------------

module fakeram7_256x32 (
  output reg [31:0] rd_out,
  input      [7:0]  addr_in,
  input             we_in,
  input      [31:0] wd_in,
  input             clk,
  input             ce_in
);

  // Contents are left without a start value, so they are unknown in a
  // four-state simulation and random or zero in a two-state one.
  reg [31:0] mem [0:255];

  // Planted fault
  // +sram_stuck_bit=K holds bit K of word +sram_stuck_addr=A (decimal, 90 by default)
  // at 1 for the memory test. It hits every instance, or with +sram_stuck_ram=R
  // only the one inside u_sram_R.
  reg [31:0] stuck_mask;
  integer    stuck_bit;
  integer    stuck_word;
  integer    stuck_ram;

  function automatic bit inside_sram(integer index);
    string path = $sformatf("%m");
    string key = $sformatf("u_sram_%0d", index);
    for (int i = 0; i + key.len() <= path.len(); i++) begin
      if (path.substr(i, i + key.len() - 1) == key) return 1'b1;
    end
    return 1'b0;
  endfunction

  initial begin
    stuck_mask = 32'h0;
    stuck_word = 'h5A;
    if ($value$plusargs("sram_stuck_addr=%d", stuck_word)) begin
      stuck_word = stuck_word % 256;
    end
    if ($value$plusargs("sram_stuck_bit=%d", stuck_bit)) begin
      stuck_mask = 32'h1 << stuck_bit;
    end
    if ($value$plusargs("sram_stuck_ram=%d", stuck_ram) && !inside_sram(stuck_ram)) begin
      stuck_mask = 32'h0;
    end
  end

  // Port
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end else if (int'(addr_in) == stuck_word) begin
        rd_out <= mem[addr_in] | stuck_mask;
      end else begin
        rd_out <= mem[addr_in];
      end
    end
  end

endmodule

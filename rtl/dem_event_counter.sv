// ----------------------------------------------------------------------------
// dem_event_counter.sv  32-bit wrapping event counter
// ----------------------------------------------------------------------------

module dem_event_counter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        increment,
  output logic [31:0] count
);

  logic [15:0] low_q;
  logic [15:0] high_q;
  logic        low_full_q;

  // The upper half steps on a registered all-ones flag of the lower half,
  // which splits the 32-bit carry chain without delaying the count.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      low_q      <= '0;
      high_q     <= '0;
      low_full_q <= 1'b0;
    end else if (increment) begin
      low_q      <= low_q + 16'd1;
      low_full_q <= (low_q == 16'hfffe);
      if (low_full_q) begin
        high_q <= high_q + 16'd1;
      end
    end
  end

  assign count = {high_q, low_q};

endmodule

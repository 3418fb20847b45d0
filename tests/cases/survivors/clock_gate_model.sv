// ----------------------------------------------------------------------------
// clock_gate_model.sv  Clock gate cell function for the proofs
// ----------------------------------------------------------------------------

// The kit's model is built on a UDP that the proof frontend cannot read, so
// the cell's function is written out here: the enable passes while CLK is
// low and is held while it is high.
module ICGx1_ASAP7_75t_R (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic enable_held;

  always_latch begin
    if (!CLK) begin
      enable_held = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_held;

endmodule

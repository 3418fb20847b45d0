// ----------------------------------------------------------------------------
// dem_out_regs.sv  Selection and capture port registers
// ----------------------------------------------------------------------------

module dem_out_regs (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [655:0] tile_sel,
  input  logic         capture,
  input  logic [5:0]   capture_tag,
  output logic [655:0] sel_data,
  output logic         sel_capture,
  output logic [5:0]   sel_capture_tag
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sel_data        <= '0;
      sel_capture     <= 1'b0;
      sel_capture_tag <= '0;
    end else begin
      sel_data        <= tile_sel;
      sel_capture     <= capture;
      sel_capture_tag <= capture_tag;
    end
  end

endmodule

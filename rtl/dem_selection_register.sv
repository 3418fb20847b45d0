// ----------------------------------------------------------------------------
// dem_selection_register.sv  Selection register, stage T6
// ----------------------------------------------------------------------------

module dem_selection_register (
  input  logic                         clk,
  input  logic                         rst,
  input  logic [62:0]                  msb_cells,
  input  logic [14:0]                  mid_cells,
  input  logic [3:0]                   lsb,
  output logic [dem_pkg::SEL_BITS-1:0] sel_data
);

  always_ff @(posedge clk) begin
    if (rst) begin
      sel_data <= '0;
    end else begin
      sel_data <= {lsb, mid_cells, msb_cells};
    end
  end

endmodule

// ----------------------------------------------------------------------------
// dem_sync2.sv  Two-flop synchronizer
// ----------------------------------------------------------------------------

module dem_sync2 #(
  parameter logic RESET_VALUE = 1'b0
) (
  input  logic clk,
  input  logic rst,
  input  logic d,
  output logic q
);

  // The constraints find these flops by name: keep sync_0 and sync_1.
  logic sync_0;
  logic sync_1;

  always_ff @(posedge clk) begin
    if (rst) begin
      sync_0 <= RESET_VALUE;
      sync_1 <= RESET_VALUE;
    end else begin
      sync_0 <= d;
      sync_1 <= sync_0;
    end
  end

  assign q = sync_1;

endmodule

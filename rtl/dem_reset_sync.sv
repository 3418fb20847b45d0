// ----------------------------------------------------------------------------
// dem_reset_sync.sv  dac_clk reset synchronizer with test bypass
// ----------------------------------------------------------------------------

module dem_reset_sync (
  input  logic clk,
  input  logic test_mode,
  input  logic rst_n_in,
  output logic rst_n_out
);

  logic synced;

  // The raw reset clears both flops on an edge, so assertion and release
  // both reach the logic synchronously.
  dem_sync2 #(
    .RESET_VALUE (1'b0)
  ) u_sync (
    .clk (clk),
    .rst (!rst_n_in),
    .d   (1'b1),
    .q   (synced)
  );

  assign rst_n_out = test_mode ? rst_n_in : synced;

endmodule

// ----------------------------------------------------------------------------
// bank_invariant.sv  Residual copies are zero between updates
// ----------------------------------------------------------------------------

// A residual copy holds data only in the cycle after res_valid, which is
// when update_q is set. The proof assumes this in the cycles before the one
// it checks, so it has to be proved as well.
module bank_invariant (
  input logic        update_q,
  input logic [15:0] residual [13]
);

  for (genvar copy = 0; copy < 13; copy++) begin : g_copy
    always_comb begin
      assert (update_q || residual[copy] == '0);
    end
  end

endmodule

bind dem_correlation_bank bank_invariant u_invariant (
  .update_q (update_q),
  .residual (residual)
);

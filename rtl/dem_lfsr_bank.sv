// ----------------------------------------------------------------------------
// dem_lfsr_bank.sv  Four LFSRs, 116 random bits a cycle
// ----------------------------------------------------------------------------

module dem_lfsr_bank (
  input  logic         clk,
  input  logic         rst,
  input  logic [2:0]   phase_id,
  output logic [115:0] random
);

  // x^39 + x^35 + 1, 29 steps a cycle
  localparam int LFSRS = 4;
  localparam int STEPS = 29;

  for (genvar lfsr = 0; lfsr < LFSRS; lfsr++) begin : g_lfsr
    logic [38:0]      state_q;
    logic [38:0]      seed;
    logic [STEPS-1:0] step_out;
    logic [STEPS-1:0] step_reversed;

    // Every tap of the 29 steps still lies in the current state
    for (genvar step = 0; step < STEPS; step++) begin : g_step
      assign step_out[step]              = state_q[38-step] ^ state_q[34-step];
      assign step_reversed[STEPS-1-step]   = step_out[step];
    end

    assign seed = {phase_id, 2'(lfsr), 34'h1_2345_6789};

    always_ff @(posedge clk) begin
      if (rst) begin
        state_q <= seed;
      end else begin
        state_q <= {state_q[38-STEPS:0], step_reversed};
      end
    end

    assign random[STEPS*lfsr +: STEPS] = step_out;
  end

endmodule

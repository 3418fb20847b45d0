// ----------------------------------------------------------------------------
// dem_ahb_xing.sv  AHB crossing, dac_clk half
// ----------------------------------------------------------------------------

module dem_ahb_xing (
  input  logic        dac_clk,
  input  logic        dac_rst,

  // Crossing from hclk
  input  logic        xreq,
  input  logic [15:0] xaddr,
  input  logic        xwrite,
  input  logic [31:0] xwdata,
  output logic        xack,
  output logic [31:0] xrdata,
  output logic        xerr,

  // Register interface
  output logic        acc_valid,
  output logic        acc_write,
  output logic [15:0] acc_addr,
  output logic [31:0] acc_wdata,
  input  logic        acc_done,
  input  logic [31:0] acc_rdata,
  input  logic        acc_err
);

  // The dac reset clears none of the handshake flops. A low request brings
  // them to a known state and hresetn holds the request low, so a dac reset
  // never cuts an acknowledge short. Only the pending flag (busy) follows
  // dac_rst, because the registers drop their access in reset.
  logic        req_seen;
  logic        launch;
  logic        busy;
  logic        dropped;
  logic        ack_q;
  logic [31:0] rdata_q;
  logic        err_q;
  logic        write_q;
  logic [15:0] addr_q;
  logic [31:0] wdata_q;
  logic        start;
  logic        refuse;
  logic        keep_result;

  // Request synchronizer
  dem_sync2 #(
    .RESET_VALUE (1'b0)
  ) u_req_sync (
    .clk (dac_clk),
    .rst (1'b0),
    .d   (xreq),
    .q   (req_seen)
  );

  // Access decisions
  assign start       = req_seen && !ack_q && !busy && !dac_rst;
  assign refuse      = req_seen && !ack_q && !busy && dac_rst;
  assign keep_result = req_seen && !dropped;

  // --------------------------------------------------------------------------
  // Handshake
  // --------------------------------------------------------------------------

  always_ff @(posedge dac_clk) begin
    launch <= start;

    // Outstanding access
    // While the dac logic is in reset the registers will never answer, so a
    // pending access ends there and is answered with ERROR.
    if (start) begin
      busy <= 1'b1;
    end else if (acc_done || dac_rst) begin
      busy <= 1'b0;
    end

    // A request that falls while the access is pending makes its result stale
    if (start) begin
      dropped <= 1'b0;
    end else if (!req_seen) begin
      dropped <= 1'b1;
    end

    // Acknowledge and result
    if (!req_seen) begin
      ack_q <= 1'b0;
    end else if (busy && acc_done && keep_result) begin
      ack_q   <= 1'b1;
      rdata_q <= acc_rdata;
      err_q   <= acc_err;
    end else if (busy && dac_rst && keep_result) begin
      ack_q   <= 1'b1;
      rdata_q <= 32'h0;
      err_q   <= 1'b1;
    end else if (refuse) begin
      ack_q   <= 1'b1;
      rdata_q <= 32'h0;
      err_q   <= 1'b1;
    end
  end

  // Access fields, held from acc_valid to acc_done
  always_ff @(posedge dac_clk) begin
    if (start) begin
      write_q <= xwrite;
      addr_q  <= xaddr;
      wdata_q <= xwdata;
    end
  end

  // Outputs
  assign acc_valid = launch && !dac_rst;
  assign acc_write = write_q;
  assign acc_addr  = addr_q;
  assign acc_wdata = wdata_q;
  assign xack      = ack_q;
  assign xrdata    = rdata_q;
  assign xerr      = err_q;

endmodule

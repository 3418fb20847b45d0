// ----------------------------------------------------------------------------
// dem_ahb_slave.sv  AHB-Lite slave, hclk half of the crossing
// ----------------------------------------------------------------------------

module dem_ahb_slave (
  input  logic        hclk,
  input  logic        hresetn,

  // AHB-Lite
  input  logic        hsel,
  input  logic [15:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,

  // Crossing to dac_clk
  output logic        xreq,
  output logic [15:0] xaddr,
  output logic        xwrite,
  output logic [31:0] xwdata,
  input  logic        xack,
  input  logic [31:0] xrdata,
  input  logic        xerr
);

  localparam logic [1:0] HTRANS_NONSEQ = 2'b10;
  localparam logic [1:0] HTRANS_SEQ    = 2'b11;

  typedef enum logic [2:0] {
    IDLE,
    WAIT_ACK_LOW,
    REQUEST,
    ERROR_FIRST,
    ERROR_SECOND
  } state_t;

  state_t      state;
  logic        ack_seen;
  logic        access;
  logic        bad_format;
  logic        hreadyout_q;
  logic        hresp_q;
  logic [31:0] hrdata_q;
  logic [15:0] haddr_q;
  logic        hwrite_q;
  logic        raise;
  logic        xreq_q;
  logic [15:0] xaddr_q;
  logic        xwrite_q;
  logic [31:0] xwdata_q;

  // Acknowledge synchronizer
  // It resets to 1, so after hresetn no request is raised until the dac_clk
  // half has been seen to drop an acknowledge left from before the reset.
  dem_sync2 #(
    .RESET_VALUE (1'b1)
  ) u_ack_sync (
    .clk (hclk),
    .rst (!hresetn),
    .d   (xack),
    .q   (ack_seen)
  );

  // Address phase
  assign access     = hsel && hready && hreadyout_q && (htrans == HTRANS_NONSEQ || htrans == HTRANS_SEQ);
  assign bad_format = (hsize != 3'b010) || (haddr[1:0] != 2'b00);

  // The request rises while the acknowledge is seen low
  assign raise = hresetn && (state == WAIT_ACK_LOW) && !ack_seen;

  // --------------------------------------------------------------------------
  // Transfer control
  // --------------------------------------------------------------------------

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      state       <= IDLE;
      hreadyout_q <= 1'b1;
      hresp_q     <= 1'b0;
      hrdata_q    <= 32'h0;
      haddr_q     <= 16'h0;
      hwrite_q    <= 1'b0;
      xreq_q      <= 1'b0;
    end else begin
      case (state)
        WAIT_ACK_LOW: begin
          if (raise) begin
            state  <= REQUEST;
            xreq_q <= 1'b1;
          end
        end

        REQUEST: begin
          if (ack_seen) begin
            xreq_q <= 1'b0;
            if (xerr) begin
              state   <= ERROR_FIRST;
              hresp_q <= 1'b1;
            end else begin
              state       <= IDLE;
              hreadyout_q <= 1'b1;
              if (!xwrite_q) begin
                hrdata_q <= xrdata;
              end
            end
          end
        end

        ERROR_FIRST: begin
          state       <= ERROR_SECOND;
          hreadyout_q <= 1'b1;
        end

        default: begin
          // Ready for an address phase (IDLE, ERROR_SECOND)
          hresp_q <= 1'b0;
          if (access) begin
            hreadyout_q <= 1'b0;
            haddr_q     <= haddr;
            hwrite_q    <= hwrite;
            if (bad_format) begin
              state   <= ERROR_FIRST;
              hresp_q <= 1'b1;
            end else begin
              state <= WAIT_ACK_LOW;
            end
          end else begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Access fields of the crossing
  // --------------------------------------------------------------------------
  // The fields change only as the request rises, and hresetn leaves them as
  // they are: after the request falls, the dac_clk half may still take them
  // until its synchronizer shows the request low, and the next rise waits
  // for the acknowledge to be seen low. The address phase is held in
  // haddr_q and hwrite_q until then. hwdata is valid from the first
  // data-phase cycle and the master holds it while hreadyout is low.
  always_ff @(posedge hclk) begin
    if (raise) begin
      xaddr_q  <= haddr_q;
      xwrite_q <= hwrite_q;
      xwdata_q <= hwdata;
    end
  end

  // Outputs
  assign hreadyout = hreadyout_q;
  assign hresp     = hresp_q;
  assign hrdata    = hrdata_q;
  assign xreq      = xreq_q;
  assign xaddr     = xaddr_q;
  assign xwrite    = xwrite_q;
  assign xwdata    = xwdata_q;

endmodule

// ----------------------------------------------------------------------------
// dem_ahb_master.sv  AHB-Lite master for the testbench
// ----------------------------------------------------------------------------

module dem_ahb_master (
  input  logic        hclk,
  input  logic        hresetn,
  output logic        hsel,
  output logic [15:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [31:0] hwdata,
  input  logic [31:0] hrdata,
  input  logic        hreadyout,
  input  logic        hresp
);

  localparam int TIMEOUT = 4000;

  int protocol_errors = 0;

  // Read data of the last completed transfer as driven, unknown bits kept
  logic [31:0] last_hrdata;

  // Time of the falling edge at which the last data phase was seen to end
  realtime ended_at = -1.0;

  initial begin
    hsel = 0;
    haddr = 0;
    htrans = 0;
    hwrite = 0;
    hsize = 3'b010;
    hwdata = 0;
  end

  // Transfer whose address phase starts in the current cycle. The caller
  // stands at a falling edge of hclk. aborted is set when hresetn falls
  // before the data phase ends. The task returns at the falling edge before
  // the rising edge that ends the data phase.
  task automatic transfer_now(input bit write, input bit [15:0] address, input bit [2:0] size,
                              input bit [31:0] wdata, output bit [31:0] rdata,
                              output bit error, output bit aborted);
    int waited = 0;
    bit error_first = 0;

    // Address phase
    hsel = 1;
    haddr = address;
    htrans = 2'b10;
    hwrite = write;
    hsize = size;
    @(negedge hclk);

    // Data phase
    hsel = 0;
    htrans = 2'b00;
    haddr = $urandom;
    hwrite = $urandom;
    hwdata = write ? wdata : $urandom;
    rdata = 0;
    error = 0;
    aborted = 0;
    forever begin
      if (!hresetn) begin
        aborted = 1;
        break;
      end
      if (hreadyout === 1'b1) begin
        rdata = hrdata;
        last_hrdata = hrdata;
        error = (hresp === 1'b1);
        if (error && !error_first) begin
          $display("AHB  %0t  ERROR response without its first cycle at 0x%04h", $time, address);
          protocol_errors += 1;
        end
        break;
      end
      if (hreadyout !== 1'b0) begin
        $display("AHB  %0t  hreadyout unknown at 0x%04h", $time, address);
        protocol_errors += 1;
        break;
      end
      error_first = (hresp === 1'b1);
      waited += 1;
      if (waited > TIMEOUT) begin
        $display("AHB  %0t  no response at 0x%04h", $time, address);
        protocol_errors += 1;
        break;
      end
      @(negedge hclk);
    end
    ended_at = $realtime;
  endtask

  task automatic transfer(input bit write, input bit [15:0] address, input bit [2:0] size,
                          input bit [31:0] wdata, output bit [31:0] rdata, output bit error);
    bit aborted;

    // The next address phase overlaps the last cycle of the data phase before
    if ($realtime != ended_at) @(negedge hclk);
    transfer_now(write, address, size, wdata, rdata, error, aborted);
    if (aborted) begin
      $display("AHB  %0t  transfer at 0x%04h cut by hresetn", $time, address);
      protocol_errors += 1;
    end
  endtask

endmodule

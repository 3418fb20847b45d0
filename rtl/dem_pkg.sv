// ----------------------------------------------------------------------------
// dem_pkg.sv  Shared parameters of tile and top
// ----------------------------------------------------------------------------

package dem_pkg;

  // Sizing
  localparam int QUEUE_DEPTH      = 24;   // 8 to 24, tags stay 5 bits
  localparam int TILE_SCAN_CHAINS = 19;
  localparam int TOP_SCAN_CHAINS  = 26;
  localparam int TOP_SCAN_PORTS   = 8*TILE_SCAN_CHAINS + TOP_SCAN_CHAINS;

  // Datapath
  localparam int PHASES      = 8;
  localparam int MSB_CELLS   = 63;
  localparam int MID_CELLS   = 15;
  localparam int UNARY_CELLS = 78;
  localparam int SEL_BITS    = 82;
  localparam int ACC_BITS    = 24;

endpackage

// ----------------------------------------------------------------------------
// dem_tile.sv  DEM tile of one sample phase
// ----------------------------------------------------------------------------

module dem_tile (
  input  logic                                 dac_clk,
  input  logic                                 rst_n,
  // verilator lint_off UNUSEDSIGNAL
  input  logic                                 test_mode,
  input  logic                                 scan_en,
  input  logic [dem_pkg::TILE_SCAN_CHAINS-1:0] scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [dem_pkg::TILE_SCAN_CHAINS-1:0] scan_out,
  input  logic                                 sample_valid,
  input  logic [13:0]                          sample_code,
  input  logic                                 cap_valid,
  input  logic [4:0]                           cap_tag,
  input  logic                                 res_valid,
  input  logic [4:0]                           res_tag,
  input  logic [15:0]                          res_data,
  input  logic                                 dem_enable,
  input  logic [2:0]                           phase_id,
  output logic [81:0]                          sel_data,
  input  logic                                 psum_req,
  input  logic [6:0]                           psum_index,
  output logic [23:0]                          psum_data
);

  // ==========================================================================
  // Reset register
  // ==========================================================================

  // The last reset stage is copied once per unit to split its load. The
  // copies are equal and must all stay after synthesis.

  localparam int RESET_INPUT     = 0;
  localparam int RESET_ENCODER   = 1;
  localparam int RESET_RANDOM    = 2;
  localparam int RESET_LFSR      = 3;
  localparam int RESET_SELECTION = 4;
  localparam int RESET_QUEUE     = 5;
  localparam int RESET_BANK      = 6;
  localparam int RESET_COPIES    = 7;

  logic [RESET_COPIES-1:0] rst_q;

  always_ff @(posedge dac_clk) begin
    rst_q <= {RESET_COPIES{~rst_n}};
  end

  // ==========================================================================
  // Scan
  // ==========================================================================

  // Chains are stitched in layout, and test_mode only acts at the top
  assign scan_out = '0;

  // ==========================================================================
  // T1 input registers
  // ==========================================================================

  logic        sample_valid_q;
  logic [13:0] sample_code_q;
  logic        cap_valid_q;
  logic [4:0]  cap_tag_q;
  logic [4:0]  enable_q;
  logic        res_valid_q;
  logic [4:0]  res_tag_q;
  logic [15:0] res_data_q;
  logic        psum_req_q;
  logic [6:0]  psum_index_q;

  dem_tile_input u_input (
    .clk            (dac_clk),
    .rst            (rst_q[RESET_INPUT]),
    .sample_valid   (sample_valid),
    .sample_code    (sample_code),
    .cap_valid      (cap_valid),
    .cap_tag        (cap_tag),
    .dem_enable     (dem_enable),
    .res_valid      (res_valid),
    .res_tag        (res_tag),
    .res_data       (res_data),
    .psum_req       (psum_req),
    .psum_index     (psum_index),
    .sample_valid_q (sample_valid_q),
    .sample_code_q  (sample_code_q),
    .cap_valid_q    (cap_valid_q),
    .cap_tag_q      (cap_tag_q),
    .enable_q       (enable_q),
    .res_valid_q    (res_valid_q),
    .res_tag_q      (res_tag_q),
    .res_data_q     (res_data_q),
    .psum_req_q     (psum_req_q),
    .psum_index_q   (psum_index_q)
  );

  // ==========================================================================
  // T2 encoder
  // ==========================================================================

  logic [5:0] msb_count;
  logic [3:0] mid_count;
  logic [3:0] encoder_lsb;
  logic       encoder_cap_valid;
  logic [4:0] encoder_cap_tag;

  dem_encoder u_encoder (
    .clk           (dac_clk),
    .rst           (rst_q[RESET_ENCODER]),
    .sample_valid  (sample_valid_q),
    .sample_code   (sample_code_q),
    .cap_valid     (cap_valid_q),
    .cap_tag       (cap_tag_q),
    .msb_count     (msb_count),
    .mid_count     (mid_count),
    .lsb           (encoder_lsb),
    .cap_valid_out (encoder_cap_valid),
    .cap_tag_out   (encoder_cap_tag)
  );

  // ==========================================================================
  // T3 to T5 randomizer
  // ==========================================================================

  logic [115:0] random;
  logic [62:0]  msb_cells;
  logic [14:0]  mid_cells;
  logic [3:0]   cells_lsb;
  logic         cells_cap_valid;
  logic [4:0]   cells_cap_tag;

  dem_lfsr_bank u_lfsr_bank (
    .clk      (dac_clk),
    .rst      (rst_q[RESET_LFSR]),
    .phase_id (phase_id),
    .random   (random)
  );

  dem_randomizer u_randomizer (
    .clk           (dac_clk),
    .rst           (rst_q[RESET_RANDOM]),
    .enable        (enable_q),
    .random        (random),
    .msb_count     (msb_count),
    .mid_count     (mid_count),
    .lsb           (encoder_lsb),
    .cap_valid     (encoder_cap_valid),
    .cap_tag       (encoder_cap_tag),
    .msb_cells     (msb_cells),
    .mid_cells     (mid_cells),
    .lsb_out       (cells_lsb),
    .cap_valid_out (cells_cap_valid),
    .cap_tag_out   (cells_cap_tag)
  );

  // ==========================================================================
  // T6 selection register and snapshot write
  // ==========================================================================

  logic [77:0] selection;

  dem_selection_register u_selection (
    .clk       (dac_clk),
    .rst       (rst_q[RESET_SELECTION]),
    .msb_cells (msb_cells),
    .mid_cells (mid_cells),
    .lsb       (cells_lsb),
    .sel_data  (sel_data)
  );

  dem_snapshot_queue u_snapshot_queue (
    .clk         (dac_clk),
    .rst         (rst_q[RESET_QUEUE]),
    .scan_en     (scan_en),
    .write_valid (cells_cap_valid),
    .write_tag   (cells_cap_tag),
    .write_data  ({mid_cells, msb_cells}),
    .read_valid  (res_valid_q),
    .read_tag    (res_tag_q),
    .read_data   (selection)
  );

  // ==========================================================================
  // Correlation bank
  // ==========================================================================

  dem_correlation_bank u_correlation_bank (
    .clk        (dac_clk),
    .rst        (rst_q[RESET_BANK]),
    .scan_en    (scan_en),
    .res_valid  (res_valid_q),
    .res_data   (res_data_q),
    .selection  (selection),
    .psum_req   (psum_req_q),
    .psum_index (psum_index_q),
    .psum_data  (psum_data)
  );

endmodule

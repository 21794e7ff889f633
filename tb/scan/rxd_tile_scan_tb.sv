// ============================================================================
// rxd_tile_scan_tb.sv : scan shift bench of rxd_tile
// ============================================================================

module rxd_tile_scan_tb;

  import rxd_pkg::*;

  logic                   core_clk;
  logic                   scan_en;
  logic                   test_mode;
  logic [TILE_CHAINS-1:0] scan_in;
  logic [TILE_CHAINS-1:0] scan_out;

  scan_player #(
    .CHAINS (TILE_CHAINS),
    .LEVEL  ("rxd_tile")
  ) u_player (
    .core_clk  (core_clk),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // functional inputs held low during shift
  rxd_tile dut (
    .core_clk       (core_clk),
    .rst_in         (1'b0),
    .gate_en_in     (1'b0),
    .entry_en_in    (1'b0),
    .sample_in      ('0),
    .mode_in        (1'b0),
    .tail_state_in  ('0),
    .ffe_tap_in     ('0),
    .dfe_tap_in     ('0),
    .prefix_map_in  ('0),
    .entry_state_in ('0),
    .cfg_we_in      (1'b0),
    .cfg_sel_in     ('0),
    .cfg_data_in    ('0),
    .tile_map_out   (),
    .sym_out        (),
    .dsum_out       (),
    .ffe_corr_out   (),
    .dfe_corr_out   (),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

endmodule

// ============================================================================
// rxd_top_scan_tb.sv : scan shift bench of rxd_top with its tiles
// ============================================================================

module rxd_top_scan_tb;

  import rxd_pkg::*;

  logic                  core_clk;
  logic                  scan_en;
  logic                  test_mode;
  logic [SCAN_PORTS-1:0] scan_in;
  logic [SCAN_PORTS-1:0] scan_out;

  scan_player #(
    .CHAINS (SCAN_PORTS),
    .LEVEL  ("rxd_top")
  ) u_player (
    .core_clk  (core_clk),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // The tester holds both resets inactive and the other inputs low.
  rxd_top dut (
    .core_clk    (core_clk),
    .core_rst_n  (1'b1),
    .cfg_rst_n   (1'b1),
    .cfg_phase   (),
    .adc_data    ('0),
    .adc_valid   (1'b0),
    .sym_data    (),
    .sym_valid   (),
    .axi_awaddr  ('0),
    .axi_awvalid (1'b0),
    .axi_awready (),
    .axi_wdata   ('0),
    .axi_wstrb   ('0),
    .axi_wvalid  (1'b0),
    .axi_wready  (),
    .axi_bresp   (),
    .axi_bvalid  (),
    .axi_bready  (1'b0),
    .axi_araddr  ('0),
    .axi_arvalid (1'b0),
    .axi_arready (),
    .axi_rdata   (),
    .axi_rresp   (),
    .axi_rvalid  (),
    .axi_rready  (1'b0),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

endmodule

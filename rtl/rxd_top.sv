// ============================================================================
// rxd_top.sv : Pianette-RXD receive equalizer top level
// ============================================================================

module rxd_top
  import rxd_pkg::*;
(
  input  logic                   core_clk,
  input  logic                   core_rst_n,
  input  logic                   cfg_rst_n,
  output logic                   cfg_phase,
  input  logic [447:0]           adc_data,
  input  logic                   adc_valid,
  output logic [127:0]           sym_data,
  output logic                   sym_valid,
  input  logic [11:0]            axi_awaddr,
  input  logic                   axi_awvalid,
  output logic                   axi_awready,
  input  logic [31:0]            axi_wdata,
  input  logic [3:0]             axi_wstrb,
  input  logic                   axi_wvalid,
  output logic                   axi_wready,
  output logic [1:0]             axi_bresp,
  output logic                   axi_bvalid,
  input  logic                   axi_bready,
  input  logic [11:0]            axi_araddr,
  input  logic                   axi_arvalid,
  output logic                   axi_arready,
  output logic [31:0]            axi_rdata,
  output logic [1:0]             axi_rresp,
  output logic                   axi_rvalid,
  input  logic                   axi_rready,
  input  logic                   scan_en,
  input  logic                   test_mode,
  input  logic [SCAN_PORTS-1:0]  scan_in,
  output logic [SCAN_PORTS-1:0]  scan_out
);

  localparam int TILE_BITS   = (FFE_TAPS + 3) * SAMPLE_BITS;
  localparam int ROW_BITS    = (FFE_TAPS + 7) * SAMPLE_BITS;
  localparam int ROW_STEP    = 2 * TILE_SAMPLES * SAMPLE_BITS;
  localparam int WINDOW_BITS = (WORD_SAMPLES + FFE_TAPS - 1) * SAMPLE_BITS;

  // clocks and resets
  logic                             cfg_clk;
  logic                             core_reset;
  logic                             rf_reset;
  logic                             axi_cancel;
  logic                             port_block;
  logic                             write_block;

  // register file
  logic [3:0]                       rf_ctrl;
  logic [3:0]                       rf_shift;
  logic [3:0]                       rf_step_ffe;
  logic [3:0]                       rf_step_dfe;
  logic [31:0]                      rf_thr0;
  logic [31:0]                      rf_thr1;
  logic [FFE_TAPS-1:0][7:0]         rf_ffe_tap;
  logic [15:0]                      rf_dfe_tap;
  logic [TILES-1:0][31:0]           rf_lookahead;
  logic                             event_flag;
  logic [9:0]                       event_address;
  logic [31:0]                      event_data;
  logic [1:0]                       event_strobe;

  // working copies, configuration bus, reload
  logic                             mode;
  logic                             adapt_ffe;
  logic                             adapt_dfe;
  logic                             gating;
  logic [3:0]                       shift;
  logic [3:0]                       step_ffe;
  logic [3:0]                       step_dfe;
  logic                             bus_valid;
  logic [1:0]                       bus_select;
  logic [3:0]                       bus_tile;
  logic                             bus_all;
  logic [31:0]                      bus_data;
  logic                             tap_write;
  logic                             tap_dfe;
  logic [3:0]                       tap_index;
  logic [1:0]                       tap_strobe;
  logic [15:0]                      tap_data;
  logic                             reload_load;
  logic                             ready;

  // capture and word tags
  logic [WINDOW_BITS-1:0]           window;
  logic [15:0]                      queue_head;
  logic [3:0]                       read_index;
  logic                             epoch_load;
  logic                             word_mode;
  logic [15:0]                      word_tail_state;
  logic                             map_valid;
  logic                             prefix_valid;
  logic                             loop_valid;
  logic                             result_valid;
  logic                             sum_valid;
  logic                             update_valid;
  logic                             loop_restart;
  logic [3:0]                       sum_step_ffe;
  logic [3:0]                       sum_step_dfe;
  logic                             sum_adapt_ffe;
  logic                             sum_adapt_dfe;
  logic                             update_restart;
  logic [15:0]                      update_shift;
  logic [3:0]                       update_index;

  // spine centre
  logic [TILES-1:0][7:0]            prefix_map;
  logic [1:0]                       entry_state;
  logic [15:0]                      iir_state;
  logic [8*FFE_TAPS-1:0]            ffe_taps;
  logic [15:0]                      dfe_taps;
  logic                             taps_changed;
  logic [FFE_TAPS-1:0][7:0]         ffe_now;
  logic [15:0]                      dfe_now;

  // row registers toward the tiles
  logic                             row_tile_reset  [ROWS];
  logic                             row_gate_en     [ROWS];
  logic                             row_entry_en    [ROWS];
  logic                             row_mode        [ROWS];
  logic [15:0]                      row_tail_state  [ROWS];
  logic [8*FFE_TAPS-1:0]            row_ffe_taps    [ROWS];
  logic [15:0]                      row_dfe_taps    [ROWS];
  logic [1:0]                       row_entry_state [ROWS];
  logic [1:0]                       row_cfg_select  [ROWS];
  logic [31:0]                      row_cfg_data    [ROWS];
  logic [TILE_BITS-1:0]             tile_sample     [TILES];
  logic [7:0]                       tile_prefix_map [TILES];
  logic                             tile_cfg_we     [TILES];

  // tile outputs
  logic [TILES-1:0][7:0]            tile_map;
  logic [TILES-1:0][7:0]            tile_symbols;
  logic [TILES-1:0][3:0]            tile_dsum;
  logic [TILES-1:0][3*FFE_TAPS-1:0] tile_ffe_corr;
  logic [TILES-1:0][5:0]            tile_dfe_corr;

  // ===========================================================================
  // Clock and reset control
  // ===========================================================================

  rxd_top_clock_reset u_clock_reset (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .cfg_rst_n       (cfg_rst_n),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .cfg_clk         (cfg_clk),
    .cfg_phase       (cfg_phase),
    .core_reset      (core_reset),
    .rf_reset        (rf_reset),
    .axi_cancel      (axi_cancel),
    .port_block      (port_block),
    .write_block     (write_block)
  );

  // ===========================================================================
  // Register file (north)
  // ===========================================================================

  rxd_top_regfile u_regfile (
    .core_clk        (core_clk),
    .cfg_clk         (cfg_clk),
    .scan_en         (scan_en),
    .cfg_phase       (cfg_phase),
    .core_reset      (core_reset),
    .rf_reset        (rf_reset),
    .axi_cancel      (axi_cancel),
    .port_block      (port_block),
    .write_block     (write_block),
    .ready           (ready),
    .iir_state       (iir_state),
    .ffe_now         (ffe_now),
    .dfe_now         (dfe_now),
    .axi_awaddr      (axi_awaddr),
    .axi_awvalid     (axi_awvalid),
    .axi_awready     (axi_awready),
    .axi_wdata       (axi_wdata),
    .axi_wstrb       (axi_wstrb),
    .axi_wvalid      (axi_wvalid),
    .axi_wready      (axi_wready),
    .axi_bresp       (axi_bresp),
    .axi_bvalid      (axi_bvalid),
    .axi_bready      (axi_bready),
    .axi_araddr      (axi_araddr),
    .axi_arvalid     (axi_arvalid),
    .axi_arready     (axi_arready),
    .axi_rdata       (axi_rdata),
    .axi_rresp       (axi_rresp),
    .axi_rvalid      (axi_rvalid),
    .axi_rready      (axi_rready),
    .ctrl            (rf_ctrl),
    .shift           (rf_shift),
    .step_ffe        (rf_step_ffe),
    .step_dfe        (rf_step_dfe),
    .thr0            (rf_thr0),
    .thr1            (rf_thr1),
    .ffe_tap         (rf_ffe_tap),
    .dfe_tap         (rf_dfe_tap),
    .lookahead       (rf_lookahead),
    .event_flag      (event_flag),
    .event_address   (event_address),
    .event_data      (event_data),
    .event_strobe    (event_strobe)
  );

  // ===========================================================================
  // Working copies, configuration bus and reload
  // ===========================================================================

  rxd_top_config u_config (
    .core_clk       (core_clk),
    .scan_en        (scan_en),
    .cfg_phase      (cfg_phase),
    .core_reset     (core_reset),
    .rf_reset       (rf_reset),
    .ctrl           (rf_ctrl),
    .shift          (rf_shift),
    .step_ffe       (rf_step_ffe),
    .step_dfe       (rf_step_dfe),
    .thr0           (rf_thr0),
    .thr1           (rf_thr1),
    .lookahead      (rf_lookahead),
    .event_flag     (event_flag),
    .event_address  (event_address),
    .event_data     (event_data),
    .event_strobe   (event_strobe),
    .word_mode      (mode),
    .word_adapt_ffe (adapt_ffe),
    .word_adapt_dfe (adapt_dfe),
    .gating         (gating),
    .word_shift     (shift),
    .word_step_ffe  (step_ffe),
    .word_step_dfe  (step_dfe),
    .bus_valid      (bus_valid),
    .bus_select     (bus_select),
    .bus_tile       (bus_tile),
    .bus_all        (bus_all),
    .bus_data       (bus_data),
    .tap_write      (tap_write),
    .tap_dfe        (tap_dfe),
    .tap_index      (tap_index),
    .tap_strobe     (tap_strobe),
    .tap_data       (tap_data),
    .reload_load    (reload_load),
    .ready          (ready)
  );

  // ===========================================================================
  // ADC capture (south)
  // ===========================================================================

  rxd_top_capture u_capture (
    .core_clk   (core_clk),
    .scan_en    (scan_en),
    .core_reset (core_reset),
    .ready      (ready),
    .gating     (gating),
    .adc_data   (adc_data),
    .adc_valid  (adc_valid),
    .window     (window)
  );

  // ===========================================================================
  // Word tags (spine centre)
  // ===========================================================================

  rxd_top_tags u_tags (
    .core_clk         (core_clk),
    .scan_en          (scan_en),
    .core_reset       (core_reset),
    .ready            (ready),
    .gating           (gating),
    .adc_valid        (adc_valid),
    .mode             (mode),
    .adapt_ffe        (adapt_ffe),
    .adapt_dfe        (adapt_dfe),
    .shift            (shift),
    .step_ffe         (step_ffe),
    .step_dfe         (step_dfe),
    .queue_head       (queue_head),
    .read_index       (read_index),
    .epoch_load       (epoch_load),
    .word_mode        (word_mode),
    .word_tail_state  (word_tail_state),
    .map_valid        (map_valid),
    .prefix_valid     (prefix_valid),
    .loop_valid       (loop_valid),
    .result_valid     (result_valid),
    .sum_valid        (sum_valid),
    .update_valid     (update_valid),
    .loop_restart     (loop_restart),
    .sum_step_ffe     (sum_step_ffe),
    .sum_step_dfe     (sum_step_dfe),
    .sum_adapt_ffe    (sum_adapt_ffe),
    .sum_adapt_dfe    (sum_adapt_dfe),
    .update_restart   (update_restart),
    .update_shift     (update_shift),
    .update_index     (update_index)
  );

  // ===========================================================================
  // Row registers, row r beside tiles 2r and 2r + 1
  // ===========================================================================

  rxd_top_row #(
    .ROW (0)
  ) u_row_0 (
    .core_clk         (core_clk),
    .scan_en          (scan_en),
    .core_reset       (core_reset),
    .ready            (ready),
    .gating           (gating),
    .adc_valid        (adc_valid),
    .samples          (window[0*ROW_STEP +: ROW_BITS]),
    .mode             (word_mode),
    .tail_state       (word_tail_state),
    .ffe_taps         (ffe_taps),
    .dfe_taps         (dfe_taps),
    .taps_changed     (taps_changed),
    .prefix_valid     (loop_valid),
    .west_prefix      (prefix_map[0]),
    .east_prefix      (prefix_map[1]),
    .entry_state      (entry_state),
    .bus_valid        (bus_valid),
    .bus_select       (bus_select),
    .bus_tile         (bus_tile),
    .bus_all          (bus_all),
    .bus_data         (bus_data),
    .tile_reset       (row_tile_reset[0]),
    .tile_gate_en     (row_gate_en[0]),
    .tile_entry_en    (row_entry_en[0]),
    .west_sample      (tile_sample[0]),
    .east_sample      (tile_sample[1]),
    .tile_mode        (row_mode[0]),
    .tile_tail_state  (row_tail_state[0]),
    .tile_ffe_taps    (row_ffe_taps[0]),
    .tile_dfe_taps    (row_dfe_taps[0]),
    .west_prefix_map  (tile_prefix_map[0]),
    .east_prefix_map  (tile_prefix_map[1]),
    .tile_entry_state (row_entry_state[0]),
    .west_cfg_we      (tile_cfg_we[0]),
    .east_cfg_we      (tile_cfg_we[1]),
    .tile_cfg_select  (row_cfg_select[0]),
    .tile_cfg_data    (row_cfg_data[0])
  );

  rxd_top_row #(
    .ROW (1)
  ) u_row_1 (
    .core_clk         (core_clk),
    .scan_en          (scan_en),
    .core_reset       (core_reset),
    .ready            (ready),
    .gating           (gating),
    .adc_valid        (adc_valid),
    .samples          (window[1*ROW_STEP +: ROW_BITS]),
    .mode             (word_mode),
    .tail_state       (word_tail_state),
    .ffe_taps         (ffe_taps),
    .dfe_taps         (dfe_taps),
    .taps_changed     (taps_changed),
    .prefix_valid     (loop_valid),
    .west_prefix      (prefix_map[2]),
    .east_prefix      (prefix_map[3]),
    .entry_state      (entry_state),
    .bus_valid        (bus_valid),
    .bus_select       (bus_select),
    .bus_tile         (bus_tile),
    .bus_all          (bus_all),
    .bus_data         (bus_data),
    .tile_reset       (row_tile_reset[1]),
    .tile_gate_en     (row_gate_en[1]),
    .tile_entry_en    (row_entry_en[1]),
    .west_sample      (tile_sample[2]),
    .east_sample      (tile_sample[3]),
    .tile_mode        (row_mode[1]),
    .tile_tail_state  (row_tail_state[1]),
    .tile_ffe_taps    (row_ffe_taps[1]),
    .tile_dfe_taps    (row_dfe_taps[1]),
    .west_prefix_map  (tile_prefix_map[2]),
    .east_prefix_map  (tile_prefix_map[3]),
    .tile_entry_state (row_entry_state[1]),
    .west_cfg_we      (tile_cfg_we[2]),
    .east_cfg_we      (tile_cfg_we[3]),
    .tile_cfg_select  (row_cfg_select[1]),
    .tile_cfg_data    (row_cfg_data[1])
  );

  rxd_top_row #(
    .ROW (2)
  ) u_row_2 (
    .core_clk         (core_clk),
    .scan_en          (scan_en),
    .core_reset       (core_reset),
    .ready            (ready),
    .gating           (gating),
    .adc_valid        (adc_valid),
    .samples          (window[2*ROW_STEP +: ROW_BITS]),
    .mode             (word_mode),
    .tail_state       (word_tail_state),
    .ffe_taps         (ffe_taps),
    .dfe_taps         (dfe_taps),
    .taps_changed     (taps_changed),
    .prefix_valid     (loop_valid),
    .west_prefix      (prefix_map[4]),
    .east_prefix      (prefix_map[5]),
    .entry_state      (entry_state),
    .bus_valid        (bus_valid),
    .bus_select       (bus_select),
    .bus_tile         (bus_tile),
    .bus_all          (bus_all),
    .bus_data         (bus_data),
    .tile_reset       (row_tile_reset[2]),
    .tile_gate_en     (row_gate_en[2]),
    .tile_entry_en    (row_entry_en[2]),
    .west_sample      (tile_sample[4]),
    .east_sample      (tile_sample[5]),
    .tile_mode        (row_mode[2]),
    .tile_tail_state  (row_tail_state[2]),
    .tile_ffe_taps    (row_ffe_taps[2]),
    .tile_dfe_taps    (row_dfe_taps[2]),
    .west_prefix_map  (tile_prefix_map[4]),
    .east_prefix_map  (tile_prefix_map[5]),
    .tile_entry_state (row_entry_state[2]),
    .west_cfg_we      (tile_cfg_we[4]),
    .east_cfg_we      (tile_cfg_we[5]),
    .tile_cfg_select  (row_cfg_select[2]),
    .tile_cfg_data    (row_cfg_data[2])
  );

  rxd_top_row #(
    .ROW (3)
  ) u_row_3 (
    .core_clk         (core_clk),
    .scan_en          (scan_en),
    .core_reset       (core_reset),
    .ready            (ready),
    .gating           (gating),
    .adc_valid        (adc_valid),
    .samples          (window[3*ROW_STEP +: ROW_BITS]),
    .mode             (word_mode),
    .tail_state       (word_tail_state),
    .ffe_taps         (ffe_taps),
    .dfe_taps         (dfe_taps),
    .taps_changed     (taps_changed),
    .prefix_valid     (loop_valid),
    .west_prefix      (prefix_map[6]),
    .east_prefix      (prefix_map[7]),
    .entry_state      (entry_state),
    .bus_valid        (bus_valid),
    .bus_select       (bus_select),
    .bus_tile         (bus_tile),
    .bus_all          (bus_all),
    .bus_data         (bus_data),
    .tile_reset       (row_tile_reset[3]),
    .tile_gate_en     (row_gate_en[3]),
    .tile_entry_en    (row_entry_en[3]),
    .west_sample      (tile_sample[6]),
    .east_sample      (tile_sample[7]),
    .tile_mode        (row_mode[3]),
    .tile_tail_state  (row_tail_state[3]),
    .tile_ffe_taps    (row_ffe_taps[3]),
    .tile_dfe_taps    (row_dfe_taps[3]),
    .west_prefix_map  (tile_prefix_map[6]),
    .east_prefix_map  (tile_prefix_map[7]),
    .tile_entry_state (row_entry_state[3]),
    .west_cfg_we      (tile_cfg_we[6]),
    .east_cfg_we      (tile_cfg_we[7]),
    .tile_cfg_select  (row_cfg_select[3]),
    .tile_cfg_data    (row_cfg_data[3])
  );

  rxd_top_row #(
    .ROW (4)
  ) u_row_4 (
    .core_clk         (core_clk),
    .scan_en          (scan_en),
    .core_reset       (core_reset),
    .ready            (ready),
    .gating           (gating),
    .adc_valid        (adc_valid),
    .samples          (window[4*ROW_STEP +: ROW_BITS]),
    .mode             (word_mode),
    .tail_state       (word_tail_state),
    .ffe_taps         (ffe_taps),
    .dfe_taps         (dfe_taps),
    .taps_changed     (taps_changed),
    .prefix_valid     (loop_valid),
    .west_prefix      (prefix_map[8]),
    .east_prefix      (prefix_map[9]),
    .entry_state      (entry_state),
    .bus_valid        (bus_valid),
    .bus_select       (bus_select),
    .bus_tile         (bus_tile),
    .bus_all          (bus_all),
    .bus_data         (bus_data),
    .tile_reset       (row_tile_reset[4]),
    .tile_gate_en     (row_gate_en[4]),
    .tile_entry_en    (row_entry_en[4]),
    .west_sample      (tile_sample[8]),
    .east_sample      (tile_sample[9]),
    .tile_mode        (row_mode[4]),
    .tile_tail_state  (row_tail_state[4]),
    .tile_ffe_taps    (row_ffe_taps[4]),
    .tile_dfe_taps    (row_dfe_taps[4]),
    .west_prefix_map  (tile_prefix_map[8]),
    .east_prefix_map  (tile_prefix_map[9]),
    .tile_entry_state (row_entry_state[4]),
    .west_cfg_we      (tile_cfg_we[8]),
    .east_cfg_we      (tile_cfg_we[9]),
    .tile_cfg_select  (row_cfg_select[4]),
    .tile_cfg_data    (row_cfg_data[4])
  );

  rxd_top_row #(
    .ROW (5)
  ) u_row_5 (
    .core_clk         (core_clk),
    .scan_en          (scan_en),
    .core_reset       (core_reset),
    .ready            (ready),
    .gating           (gating),
    .adc_valid        (adc_valid),
    .samples          (window[5*ROW_STEP +: ROW_BITS]),
    .mode             (word_mode),
    .tail_state       (word_tail_state),
    .ffe_taps         (ffe_taps),
    .dfe_taps         (dfe_taps),
    .taps_changed     (taps_changed),
    .prefix_valid     (loop_valid),
    .west_prefix      (prefix_map[10]),
    .east_prefix      (prefix_map[11]),
    .entry_state      (entry_state),
    .bus_valid        (bus_valid),
    .bus_select       (bus_select),
    .bus_tile         (bus_tile),
    .bus_all          (bus_all),
    .bus_data         (bus_data),
    .tile_reset       (row_tile_reset[5]),
    .tile_gate_en     (row_gate_en[5]),
    .tile_entry_en    (row_entry_en[5]),
    .west_sample      (tile_sample[10]),
    .east_sample      (tile_sample[11]),
    .tile_mode        (row_mode[5]),
    .tile_tail_state  (row_tail_state[5]),
    .tile_ffe_taps    (row_ffe_taps[5]),
    .tile_dfe_taps    (row_dfe_taps[5]),
    .west_prefix_map  (tile_prefix_map[10]),
    .east_prefix_map  (tile_prefix_map[11]),
    .tile_entry_state (row_entry_state[5]),
    .west_cfg_we      (tile_cfg_we[10]),
    .east_cfg_we      (tile_cfg_we[11]),
    .tile_cfg_select  (row_cfg_select[5]),
    .tile_cfg_data    (row_cfg_data[5])
  );

  rxd_top_row #(
    .ROW (6)
  ) u_row_6 (
    .core_clk         (core_clk),
    .scan_en          (scan_en),
    .core_reset       (core_reset),
    .ready            (ready),
    .gating           (gating),
    .adc_valid        (adc_valid),
    .samples          (window[6*ROW_STEP +: ROW_BITS]),
    .mode             (word_mode),
    .tail_state       (word_tail_state),
    .ffe_taps         (ffe_taps),
    .dfe_taps         (dfe_taps),
    .taps_changed     (taps_changed),
    .prefix_valid     (loop_valid),
    .west_prefix      (prefix_map[12]),
    .east_prefix      (prefix_map[13]),
    .entry_state      (entry_state),
    .bus_valid        (bus_valid),
    .bus_select       (bus_select),
    .bus_tile         (bus_tile),
    .bus_all          (bus_all),
    .bus_data         (bus_data),
    .tile_reset       (row_tile_reset[6]),
    .tile_gate_en     (row_gate_en[6]),
    .tile_entry_en    (row_entry_en[6]),
    .west_sample      (tile_sample[12]),
    .east_sample      (tile_sample[13]),
    .tile_mode        (row_mode[6]),
    .tile_tail_state  (row_tail_state[6]),
    .tile_ffe_taps    (row_ffe_taps[6]),
    .tile_dfe_taps    (row_dfe_taps[6]),
    .west_prefix_map  (tile_prefix_map[12]),
    .east_prefix_map  (tile_prefix_map[13]),
    .tile_entry_state (row_entry_state[6]),
    .west_cfg_we      (tile_cfg_we[12]),
    .east_cfg_we      (tile_cfg_we[13]),
    .tile_cfg_select  (row_cfg_select[6]),
    .tile_cfg_data    (row_cfg_data[6])
  );

  rxd_top_row #(
    .ROW (7)
  ) u_row_7 (
    .core_clk         (core_clk),
    .scan_en          (scan_en),
    .core_reset       (core_reset),
    .ready            (ready),
    .gating           (gating),
    .adc_valid        (adc_valid),
    .samples          (window[7*ROW_STEP +: ROW_BITS]),
    .mode             (word_mode),
    .tail_state       (word_tail_state),
    .ffe_taps         (ffe_taps),
    .dfe_taps         (dfe_taps),
    .taps_changed     (taps_changed),
    .prefix_valid     (loop_valid),
    .west_prefix      (prefix_map[14]),
    .east_prefix      (prefix_map[15]),
    .entry_state      (entry_state),
    .bus_valid        (bus_valid),
    .bus_select       (bus_select),
    .bus_tile         (bus_tile),
    .bus_all          (bus_all),
    .bus_data         (bus_data),
    .tile_reset       (row_tile_reset[7]),
    .tile_gate_en     (row_gate_en[7]),
    .tile_entry_en    (row_entry_en[7]),
    .west_sample      (tile_sample[14]),
    .east_sample      (tile_sample[15]),
    .tile_mode        (row_mode[7]),
    .tile_tail_state  (row_tail_state[7]),
    .tile_ffe_taps    (row_ffe_taps[7]),
    .tile_dfe_taps    (row_dfe_taps[7]),
    .west_prefix_map  (tile_prefix_map[14]),
    .east_prefix_map  (tile_prefix_map[15]),
    .tile_entry_state (row_entry_state[7]),
    .west_cfg_we      (tile_cfg_we[14]),
    .east_cfg_we      (tile_cfg_we[15]),
    .tile_cfg_select  (row_cfg_select[7]),
    .tile_cfg_data    (row_cfg_data[7])
  );

  // ===========================================================================
  // Tiles, tile 2r west and tile 2r + 1 east in row r
  // ===========================================================================

  rxd_tile u_tile_0 (
    .core_clk       (core_clk),
    .rst_in         (row_tile_reset[0]),
    .gate_en_in     (row_gate_en[0]),
    .entry_en_in    (row_entry_en[0]),
    .sample_in      (tile_sample[0]),
    .mode_in        (row_mode[0]),
    .tail_state_in  (row_tail_state[0]),
    .ffe_tap_in     (row_ffe_taps[0]),
    .dfe_tap_in     (row_dfe_taps[0]),
    .prefix_map_in  (tile_prefix_map[0]),
    .entry_state_in (row_entry_state[0]),
    .cfg_we_in      (tile_cfg_we[0]),
    .cfg_sel_in     (row_cfg_select[0]),
    .cfg_data_in    (row_cfg_data[0]),
    .tile_map_out   (tile_map[0]),
    .sym_out        (tile_symbols[0]),
    .dsum_out       (tile_dsum[0]),
    .ffe_corr_out   (tile_ffe_corr[0]),
    .dfe_corr_out   (tile_dfe_corr[0]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[0*TILE_CHAINS +: TILE_CHAINS]),
    .scan_out       (scan_out[0*TILE_CHAINS +: TILE_CHAINS])
  );

  rxd_tile u_tile_1 (
    .core_clk       (core_clk),
    .rst_in         (row_tile_reset[0]),
    .gate_en_in     (row_gate_en[0]),
    .entry_en_in    (row_entry_en[0]),
    .sample_in      (tile_sample[1]),
    .mode_in        (row_mode[0]),
    .tail_state_in  (row_tail_state[0]),
    .ffe_tap_in     (row_ffe_taps[0]),
    .dfe_tap_in     (row_dfe_taps[0]),
    .prefix_map_in  (tile_prefix_map[1]),
    .entry_state_in (row_entry_state[0]),
    .cfg_we_in      (tile_cfg_we[1]),
    .cfg_sel_in     (row_cfg_select[0]),
    .cfg_data_in    (row_cfg_data[0]),
    .tile_map_out   (tile_map[1]),
    .sym_out        (tile_symbols[1]),
    .dsum_out       (tile_dsum[1]),
    .ffe_corr_out   (tile_ffe_corr[1]),
    .dfe_corr_out   (tile_dfe_corr[1]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[1*TILE_CHAINS +: TILE_CHAINS]),
    .scan_out       (scan_out[1*TILE_CHAINS +: TILE_CHAINS])
  );

  rxd_tile u_tile_2 (
    .core_clk       (core_clk),
    .rst_in         (row_tile_reset[1]),
    .gate_en_in     (row_gate_en[1]),
    .entry_en_in    (row_entry_en[1]),
    .sample_in      (tile_sample[2]),
    .mode_in        (row_mode[1]),
    .tail_state_in  (row_tail_state[1]),
    .ffe_tap_in     (row_ffe_taps[1]),
    .dfe_tap_in     (row_dfe_taps[1]),
    .prefix_map_in  (tile_prefix_map[2]),
    .entry_state_in (row_entry_state[1]),
    .cfg_we_in      (tile_cfg_we[2]),
    .cfg_sel_in     (row_cfg_select[1]),
    .cfg_data_in    (row_cfg_data[1]),
    .tile_map_out   (tile_map[2]),
    .sym_out        (tile_symbols[2]),
    .dsum_out       (tile_dsum[2]),
    .ffe_corr_out   (tile_ffe_corr[2]),
    .dfe_corr_out   (tile_dfe_corr[2]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[2*TILE_CHAINS +: TILE_CHAINS]),
    .scan_out       (scan_out[2*TILE_CHAINS +: TILE_CHAINS])
  );

  rxd_tile u_tile_3 (
    .core_clk       (core_clk),
    .rst_in         (row_tile_reset[1]),
    .gate_en_in     (row_gate_en[1]),
    .entry_en_in    (row_entry_en[1]),
    .sample_in      (tile_sample[3]),
    .mode_in        (row_mode[1]),
    .tail_state_in  (row_tail_state[1]),
    .ffe_tap_in     (row_ffe_taps[1]),
    .dfe_tap_in     (row_dfe_taps[1]),
    .prefix_map_in  (tile_prefix_map[3]),
    .entry_state_in (row_entry_state[1]),
    .cfg_we_in      (tile_cfg_we[3]),
    .cfg_sel_in     (row_cfg_select[1]),
    .cfg_data_in    (row_cfg_data[1]),
    .tile_map_out   (tile_map[3]),
    .sym_out        (tile_symbols[3]),
    .dsum_out       (tile_dsum[3]),
    .ffe_corr_out   (tile_ffe_corr[3]),
    .dfe_corr_out   (tile_dfe_corr[3]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[3*TILE_CHAINS +: TILE_CHAINS]),
    .scan_out       (scan_out[3*TILE_CHAINS +: TILE_CHAINS])
  );

  rxd_tile u_tile_4 (
    .core_clk       (core_clk),
    .rst_in         (row_tile_reset[2]),
    .gate_en_in     (row_gate_en[2]),
    .entry_en_in    (row_entry_en[2]),
    .sample_in      (tile_sample[4]),
    .mode_in        (row_mode[2]),
    .tail_state_in  (row_tail_state[2]),
    .ffe_tap_in     (row_ffe_taps[2]),
    .dfe_tap_in     (row_dfe_taps[2]),
    .prefix_map_in  (tile_prefix_map[4]),
    .entry_state_in (row_entry_state[2]),
    .cfg_we_in      (tile_cfg_we[4]),
    .cfg_sel_in     (row_cfg_select[2]),
    .cfg_data_in    (row_cfg_data[2]),
    .tile_map_out   (tile_map[4]),
    .sym_out        (tile_symbols[4]),
    .dsum_out       (tile_dsum[4]),
    .ffe_corr_out   (tile_ffe_corr[4]),
    .dfe_corr_out   (tile_dfe_corr[4]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[4*TILE_CHAINS +: TILE_CHAINS]),
    .scan_out       (scan_out[4*TILE_CHAINS +: TILE_CHAINS])
  );

  rxd_tile u_tile_5 (
    .core_clk       (core_clk),
    .rst_in         (row_tile_reset[2]),
    .gate_en_in     (row_gate_en[2]),
    .entry_en_in    (row_entry_en[2]),
    .sample_in      (tile_sample[5]),
    .mode_in        (row_mode[2]),
    .tail_state_in  (row_tail_state[2]),
    .ffe_tap_in     (row_ffe_taps[2]),
    .dfe_tap_in     (row_dfe_taps[2]),
    .prefix_map_in  (tile_prefix_map[5]),
    .entry_state_in (row_entry_state[2]),
    .cfg_we_in      (tile_cfg_we[5]),
    .cfg_sel_in     (row_cfg_select[2]),
    .cfg_data_in    (row_cfg_data[2]),
    .tile_map_out   (tile_map[5]),
    .sym_out        (tile_symbols[5]),
    .dsum_out       (tile_dsum[5]),
    .ffe_corr_out   (tile_ffe_corr[5]),
    .dfe_corr_out   (tile_dfe_corr[5]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[5*TILE_CHAINS +: TILE_CHAINS]),
    .scan_out       (scan_out[5*TILE_CHAINS +: TILE_CHAINS])
  );

  rxd_tile u_tile_6 (
    .core_clk       (core_clk),
    .rst_in         (row_tile_reset[3]),
    .gate_en_in     (row_gate_en[3]),
    .entry_en_in    (row_entry_en[3]),
    .sample_in      (tile_sample[6]),
    .mode_in        (row_mode[3]),
    .tail_state_in  (row_tail_state[3]),
    .ffe_tap_in     (row_ffe_taps[3]),
    .dfe_tap_in     (row_dfe_taps[3]),
    .prefix_map_in  (tile_prefix_map[6]),
    .entry_state_in (row_entry_state[3]),
    .cfg_we_in      (tile_cfg_we[6]),
    .cfg_sel_in     (row_cfg_select[3]),
    .cfg_data_in    (row_cfg_data[3]),
    .tile_map_out   (tile_map[6]),
    .sym_out        (tile_symbols[6]),
    .dsum_out       (tile_dsum[6]),
    .ffe_corr_out   (tile_ffe_corr[6]),
    .dfe_corr_out   (tile_dfe_corr[6]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[6*TILE_CHAINS +: TILE_CHAINS]),
    .scan_out       (scan_out[6*TILE_CHAINS +: TILE_CHAINS])
  );

  rxd_tile u_tile_7 (
    .core_clk       (core_clk),
    .rst_in         (row_tile_reset[3]),
    .gate_en_in     (row_gate_en[3]),
    .entry_en_in    (row_entry_en[3]),
    .sample_in      (tile_sample[7]),
    .mode_in        (row_mode[3]),
    .tail_state_in  (row_tail_state[3]),
    .ffe_tap_in     (row_ffe_taps[3]),
    .dfe_tap_in     (row_dfe_taps[3]),
    .prefix_map_in  (tile_prefix_map[7]),
    .entry_state_in (row_entry_state[3]),
    .cfg_we_in      (tile_cfg_we[7]),
    .cfg_sel_in     (row_cfg_select[3]),
    .cfg_data_in    (row_cfg_data[3]),
    .tile_map_out   (tile_map[7]),
    .sym_out        (tile_symbols[7]),
    .dsum_out       (tile_dsum[7]),
    .ffe_corr_out   (tile_ffe_corr[7]),
    .dfe_corr_out   (tile_dfe_corr[7]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[7*TILE_CHAINS +: TILE_CHAINS]),
    .scan_out       (scan_out[7*TILE_CHAINS +: TILE_CHAINS])
  );

  rxd_tile u_tile_8 (
    .core_clk       (core_clk),
    .rst_in         (row_tile_reset[4]),
    .gate_en_in     (row_gate_en[4]),
    .entry_en_in    (row_entry_en[4]),
    .sample_in      (tile_sample[8]),
    .mode_in        (row_mode[4]),
    .tail_state_in  (row_tail_state[4]),
    .ffe_tap_in     (row_ffe_taps[4]),
    .dfe_tap_in     (row_dfe_taps[4]),
    .prefix_map_in  (tile_prefix_map[8]),
    .entry_state_in (row_entry_state[4]),
    .cfg_we_in      (tile_cfg_we[8]),
    .cfg_sel_in     (row_cfg_select[4]),
    .cfg_data_in    (row_cfg_data[4]),
    .tile_map_out   (tile_map[8]),
    .sym_out        (tile_symbols[8]),
    .dsum_out       (tile_dsum[8]),
    .ffe_corr_out   (tile_ffe_corr[8]),
    .dfe_corr_out   (tile_dfe_corr[8]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[8*TILE_CHAINS +: TILE_CHAINS]),
    .scan_out       (scan_out[8*TILE_CHAINS +: TILE_CHAINS])
  );

  rxd_tile u_tile_9 (
    .core_clk       (core_clk),
    .rst_in         (row_tile_reset[4]),
    .gate_en_in     (row_gate_en[4]),
    .entry_en_in    (row_entry_en[4]),
    .sample_in      (tile_sample[9]),
    .mode_in        (row_mode[4]),
    .tail_state_in  (row_tail_state[4]),
    .ffe_tap_in     (row_ffe_taps[4]),
    .dfe_tap_in     (row_dfe_taps[4]),
    .prefix_map_in  (tile_prefix_map[9]),
    .entry_state_in (row_entry_state[4]),
    .cfg_we_in      (tile_cfg_we[9]),
    .cfg_sel_in     (row_cfg_select[4]),
    .cfg_data_in    (row_cfg_data[4]),
    .tile_map_out   (tile_map[9]),
    .sym_out        (tile_symbols[9]),
    .dsum_out       (tile_dsum[9]),
    .ffe_corr_out   (tile_ffe_corr[9]),
    .dfe_corr_out   (tile_dfe_corr[9]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[9*TILE_CHAINS +: TILE_CHAINS]),
    .scan_out       (scan_out[9*TILE_CHAINS +: TILE_CHAINS])
  );

  rxd_tile u_tile_10 (
    .core_clk       (core_clk),
    .rst_in         (row_tile_reset[5]),
    .gate_en_in     (row_gate_en[5]),
    .entry_en_in    (row_entry_en[5]),
    .sample_in      (tile_sample[10]),
    .mode_in        (row_mode[5]),
    .tail_state_in  (row_tail_state[5]),
    .ffe_tap_in     (row_ffe_taps[5]),
    .dfe_tap_in     (row_dfe_taps[5]),
    .prefix_map_in  (tile_prefix_map[10]),
    .entry_state_in (row_entry_state[5]),
    .cfg_we_in      (tile_cfg_we[10]),
    .cfg_sel_in     (row_cfg_select[5]),
    .cfg_data_in    (row_cfg_data[5]),
    .tile_map_out   (tile_map[10]),
    .sym_out        (tile_symbols[10]),
    .dsum_out       (tile_dsum[10]),
    .ffe_corr_out   (tile_ffe_corr[10]),
    .dfe_corr_out   (tile_dfe_corr[10]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[10*TILE_CHAINS +: TILE_CHAINS]),
    .scan_out       (scan_out[10*TILE_CHAINS +: TILE_CHAINS])
  );

  rxd_tile u_tile_11 (
    .core_clk       (core_clk),
    .rst_in         (row_tile_reset[5]),
    .gate_en_in     (row_gate_en[5]),
    .entry_en_in    (row_entry_en[5]),
    .sample_in      (tile_sample[11]),
    .mode_in        (row_mode[5]),
    .tail_state_in  (row_tail_state[5]),
    .ffe_tap_in     (row_ffe_taps[5]),
    .dfe_tap_in     (row_dfe_taps[5]),
    .prefix_map_in  (tile_prefix_map[11]),
    .entry_state_in (row_entry_state[5]),
    .cfg_we_in      (tile_cfg_we[11]),
    .cfg_sel_in     (row_cfg_select[5]),
    .cfg_data_in    (row_cfg_data[5]),
    .tile_map_out   (tile_map[11]),
    .sym_out        (tile_symbols[11]),
    .dsum_out       (tile_dsum[11]),
    .ffe_corr_out   (tile_ffe_corr[11]),
    .dfe_corr_out   (tile_dfe_corr[11]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[11*TILE_CHAINS +: TILE_CHAINS]),
    .scan_out       (scan_out[11*TILE_CHAINS +: TILE_CHAINS])
  );

  rxd_tile u_tile_12 (
    .core_clk       (core_clk),
    .rst_in         (row_tile_reset[6]),
    .gate_en_in     (row_gate_en[6]),
    .entry_en_in    (row_entry_en[6]),
    .sample_in      (tile_sample[12]),
    .mode_in        (row_mode[6]),
    .tail_state_in  (row_tail_state[6]),
    .ffe_tap_in     (row_ffe_taps[6]),
    .dfe_tap_in     (row_dfe_taps[6]),
    .prefix_map_in  (tile_prefix_map[12]),
    .entry_state_in (row_entry_state[6]),
    .cfg_we_in      (tile_cfg_we[12]),
    .cfg_sel_in     (row_cfg_select[6]),
    .cfg_data_in    (row_cfg_data[6]),
    .tile_map_out   (tile_map[12]),
    .sym_out        (tile_symbols[12]),
    .dsum_out       (tile_dsum[12]),
    .ffe_corr_out   (tile_ffe_corr[12]),
    .dfe_corr_out   (tile_dfe_corr[12]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[12*TILE_CHAINS +: TILE_CHAINS]),
    .scan_out       (scan_out[12*TILE_CHAINS +: TILE_CHAINS])
  );

  rxd_tile u_tile_13 (
    .core_clk       (core_clk),
    .rst_in         (row_tile_reset[6]),
    .gate_en_in     (row_gate_en[6]),
    .entry_en_in    (row_entry_en[6]),
    .sample_in      (tile_sample[13]),
    .mode_in        (row_mode[6]),
    .tail_state_in  (row_tail_state[6]),
    .ffe_tap_in     (row_ffe_taps[6]),
    .dfe_tap_in     (row_dfe_taps[6]),
    .prefix_map_in  (tile_prefix_map[13]),
    .entry_state_in (row_entry_state[6]),
    .cfg_we_in      (tile_cfg_we[13]),
    .cfg_sel_in     (row_cfg_select[6]),
    .cfg_data_in    (row_cfg_data[6]),
    .tile_map_out   (tile_map[13]),
    .sym_out        (tile_symbols[13]),
    .dsum_out       (tile_dsum[13]),
    .ffe_corr_out   (tile_ffe_corr[13]),
    .dfe_corr_out   (tile_dfe_corr[13]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[13*TILE_CHAINS +: TILE_CHAINS]),
    .scan_out       (scan_out[13*TILE_CHAINS +: TILE_CHAINS])
  );

  rxd_tile u_tile_14 (
    .core_clk       (core_clk),
    .rst_in         (row_tile_reset[7]),
    .gate_en_in     (row_gate_en[7]),
    .entry_en_in    (row_entry_en[7]),
    .sample_in      (tile_sample[14]),
    .mode_in        (row_mode[7]),
    .tail_state_in  (row_tail_state[7]),
    .ffe_tap_in     (row_ffe_taps[7]),
    .dfe_tap_in     (row_dfe_taps[7]),
    .prefix_map_in  (tile_prefix_map[14]),
    .entry_state_in (row_entry_state[7]),
    .cfg_we_in      (tile_cfg_we[14]),
    .cfg_sel_in     (row_cfg_select[7]),
    .cfg_data_in    (row_cfg_data[7]),
    .tile_map_out   (tile_map[14]),
    .sym_out        (tile_symbols[14]),
    .dsum_out       (tile_dsum[14]),
    .ffe_corr_out   (tile_ffe_corr[14]),
    .dfe_corr_out   (tile_dfe_corr[14]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[14*TILE_CHAINS +: TILE_CHAINS]),
    .scan_out       (scan_out[14*TILE_CHAINS +: TILE_CHAINS])
  );

  rxd_tile u_tile_15 (
    .core_clk       (core_clk),
    .rst_in         (row_tile_reset[7]),
    .gate_en_in     (row_gate_en[7]),
    .entry_en_in    (row_entry_en[7]),
    .sample_in      (tile_sample[15]),
    .mode_in        (row_mode[7]),
    .tail_state_in  (row_tail_state[7]),
    .ffe_tap_in     (row_ffe_taps[7]),
    .dfe_tap_in     (row_dfe_taps[7]),
    .prefix_map_in  (tile_prefix_map[15]),
    .entry_state_in (row_entry_state[7]),
    .cfg_we_in      (tile_cfg_we[15]),
    .cfg_sel_in     (row_cfg_select[7]),
    .cfg_data_in    (row_cfg_data[7]),
    .tile_map_out   (tile_map[15]),
    .sym_out        (tile_symbols[15]),
    .dsum_out       (tile_dsum[15]),
    .ffe_corr_out   (tile_ffe_corr[15]),
    .dfe_corr_out   (tile_dfe_corr[15]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[15*TILE_CHAINS +: TILE_CHAINS]),
    .scan_out       (scan_out[15*TILE_CHAINS +: TILE_CHAINS])
  );

  // ===========================================================================
  // Prefix and DFE state loop (spine centre)
  // ===========================================================================

  rxd_top_prefix u_prefix (
    .core_clk     (core_clk),
    .scan_en      (scan_en),
    .core_reset   (core_reset),
    .gating       (gating),
    .tile_map     (tile_map),
    .map_valid    (map_valid),
    .prefix_valid (prefix_valid),
    .loop_valid   (loop_valid),
    .loop_restart (loop_restart),
    .prefix_map   (prefix_map),
    .entry_state  (entry_state)
  );

  // ===========================================================================
  // IIR state loop (spine centre)
  // ===========================================================================

  rxd_top_iir u_iir (
    .core_clk       (core_clk),
    .scan_en        (scan_en),
    .core_reset     (core_reset),
    .gating         (gating),
    .dsum           (tile_dsum),
    .dsum_valid     (result_valid),
    .sum_valid      (sum_valid),
    .update_valid   (update_valid),
    .update_restart (update_restart),
    .update_shift   (update_shift),
    .update_index   (update_index),
    .read_index     (read_index),
    .queue_head     (queue_head),
    .state          (iir_state)
  );

  // ===========================================================================
  // LMS accumulators and taps in use (spine centre)
  // ===========================================================================

  rxd_top_lms u_lms (
    .core_clk         (core_clk),
    .scan_en          (scan_en),
    .core_reset       (core_reset),
    .gating           (gating),
    .ffe_corr         (tile_ffe_corr),
    .dfe_corr         (tile_dfe_corr),
    .corr_valid       (result_valid),
    .sum_valid        (sum_valid),
    .sum_step_ffe     (sum_step_ffe),
    .sum_step_dfe     (sum_step_dfe),
    .sum_adapt_ffe    (sum_adapt_ffe),
    .sum_adapt_dfe    (sum_adapt_dfe),
    .update_valid     (update_valid),
    .update_index     (update_index),
    .epoch_load       (epoch_load),
    .tap_write        (tap_write),
    .tap_dfe          (tap_dfe),
    .tap_index        (tap_index),
    .tap_strobe       (tap_strobe),
    .tap_data         (tap_data),
    .reload_load      (reload_load),
    .reload_ffe       (rf_ffe_tap),
    .reload_dfe       (rf_dfe_tap),
    .ffe_taps         (ffe_taps),
    .dfe_taps         (dfe_taps),
    .taps_changed     (taps_changed),
    .ffe_now          (ffe_now),
    .dfe_now          (dfe_now)
  );

  // ===========================================================================
  // Symbol output (north)
  // ===========================================================================

  rxd_top_symbols u_symbols (
    .core_clk     (core_clk),
    .scan_en      (scan_en),
    .core_reset   (core_reset),
    .gating       (gating),
    .tile_symbols (tile_symbols),
    .spine_valid  (result_valid),
    .output_valid (sum_valid),
    .sym_data     (sym_data),
    .sym_valid    (sym_valid)
  );

  // top-level chains are stitched in the layout
  assign scan_out[TILES*TILE_CHAINS +: TOP_CHAINS] = '0;

endmodule

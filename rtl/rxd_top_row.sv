// ============================================================================
// rxd_top_row.sv : row registers that feed one pair of tiles
// ============================================================================

module rxd_top_row
  import rxd_pkg::*;
#(
  parameter int ROW = 0
) (
  input  logic                                   core_clk,
  input  logic                                   scan_en,
  input  logic                                   core_reset,
  input  logic                                   ready,
  input  logic                                   gating,
  input  logic                                   adc_valid,

  // word inputs at edge 0
  input  logic [(FFE_TAPS+7)*SAMPLE_BITS-1:0]    samples,
  input  logic                                   mode,
  input  logic [15:0]                            tail_state,
  input  logic [8*FFE_TAPS-1:0]                  ffe_taps,
  input  logic [15:0]                            dfe_taps,
  input  logic                                   taps_changed,

  // resolution inputs at edge 8
  input  logic                                   prefix_valid,
  input  logic [7:0]                             west_prefix,
  input  logic [7:0]                             east_prefix,
  input  logic [1:0]                             entry_state,

  // configuration bus at edge 7
  input  logic                                   bus_valid,
  input  logic [1:0]                             bus_select,
  input  logic [3:0]                             bus_tile,
  input  logic                                   bus_all,
  input  logic [31:0]                            bus_data,

  // tile inputs
  output logic                                   tile_reset,
  output logic                                   tile_gate_en,
  output logic                                   tile_entry_en,
  output logic [(FFE_TAPS+3)*SAMPLE_BITS-1:0]    west_sample,
  output logic [(FFE_TAPS+3)*SAMPLE_BITS-1:0]    east_sample,
  output logic                                   tile_mode,
  output logic [15:0]                            tile_tail_state,
  output logic [8*FFE_TAPS-1:0]                  tile_ffe_taps,
  output logic [15:0]                            tile_dfe_taps,
  output logic [7:0]                             west_prefix_map,
  output logic [7:0]                             east_prefix_map,
  output logic [1:0]                             tile_entry_state,
  output logic                                   west_cfg_we,
  output logic                                   east_cfg_we,
  output logic [1:0]                             tile_cfg_select,
  output logic [31:0]                            tile_cfg_data
);

  localparam int TILE_BITS = (FFE_TAPS + 3) * SAMPLE_BITS;
  localparam int ROW_BITS  = (FFE_TAPS + 7) * SAMPLE_BITS;

  localparam logic [3:0] WEST_TILE = 4'(2 * ROW);
  localparam logic [3:0] EAST_TILE = 4'(2 * ROW + 1);

  logic                      free_clk;
  logic                      word_clk;
  logic                      resolve_clk;
  logic                      bus_clk;
  logic                      taps_clk;
  logic                      taps_pending_q;
  logic                      tile_reset_q;
  logic                      reset_q;
  logic                      gating_q;
  logic                      ready_q;
  logic                      entry_q;
  logic                      west_we_q;
  logic                      east_we_q;
  logic [ROW_BITS-1:0]       samples_q;
  logic                      mode_q;
  logic [15:0]               tail_state_q;
  logic [8*FFE_TAPS-1:0]     ffe_taps_q;
  logic [15:0]               dfe_taps_q;
  logic [7:0]                west_prefix_q;
  logic [7:0]                east_prefix_q;
  logic [1:0]                entry_state_q;
  logic [1:0]                select_q;
  logic [31:0]               data_q;

  // ---------------------------------------------------------------------------
  // Reset, ready and gating copies, gate-enable register
  // ---------------------------------------------------------------------------

  rxd_clock_gate u_gate_free (
    .clk         (core_clk),
    .enable      (1'b1),
    .test_enable (scan_en),
    .gated_clk   (free_clk)
  );

  always_ff @(posedge free_clk) begin
    tile_reset_q <= core_reset;
    reset_q      <= tile_reset_q;
    gating_q     <= gating;
  end

  // The gate-enable register samples adc_valid at the port, so the tiles'
  // entry gates pass the edge after the first word of a burst.
  always_ff @(posedge free_clk) begin
    if (reset_q) begin
      ready_q        <= 1'b0;
      entry_q        <= 1'b0;
      west_we_q      <= 1'b0;
      east_we_q      <= 1'b0;
      taps_pending_q <= 1'b1;
    end else begin
      ready_q        <= ready;
      entry_q        <= adc_valid & ready_q;
      west_we_q      <= bus_valid & (bus_all | (bus_tile == WEST_TILE));
      east_we_q      <= bus_valid & (bus_all | (bus_tile == EAST_TILE));
      taps_pending_q <= (taps_pending_q | taps_changed) & ~entry_q;
    end
  end

  // ---------------------------------------------------------------------------
  // Word registers (edge 1)
  // ---------------------------------------------------------------------------

  rxd_clock_gate u_gate_word (
    .clk         (core_clk),
    .enable      (entry_q | ~gating_q),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk) begin
    samples_q    <= samples;
    mode_q       <= mode;
    tail_state_q <= tail_state;
  end

  // The taps in use change only at the word boundaries of the LMS and at
  // the reload, so the first word after each change loads them. Until then
  // the row holds the same value that it would load.
  rxd_clock_gate u_gate_taps (
    .clk         (core_clk),
    .enable      ((entry_q & (taps_pending_q | taps_changed)) | ~gating_q),
    .test_enable (scan_en),
    .gated_clk   (taps_clk)
  );

  always_ff @(posedge taps_clk) begin
    ffe_taps_q <= ffe_taps;
    dfe_taps_q <= dfe_taps;
  end

  // ---------------------------------------------------------------------------
  // Resolution registers (edge 9)
  // ---------------------------------------------------------------------------

  rxd_clock_gate u_gate_resolve (
    .clk         (core_clk),
    .enable      (prefix_valid | ~gating_q),
    .test_enable (scan_en),
    .gated_clk   (resolve_clk)
  );

  always_ff @(posedge resolve_clk) begin
    west_prefix_q <= west_prefix;
    east_prefix_q <= east_prefix;
    entry_state_q <= entry_state;
  end

  // ---------------------------------------------------------------------------
  // Configuration bus registers (edge W + 8)
  // ---------------------------------------------------------------------------

  rxd_clock_gate u_gate_bus (
    .clk         (core_clk),
    .enable      (bus_valid),
    .test_enable (scan_en),
    .gated_clk   (bus_clk)
  );

  always_ff @(posedge bus_clk) begin
    select_q <= bus_select;
    data_q   <= bus_data;
  end

  // ---------------------------------------------------------------------------
  // Tile inputs
  // ---------------------------------------------------------------------------

  assign tile_reset       = tile_reset_q;
  assign tile_gate_en     = gating_q;
  assign tile_entry_en    = entry_q;
  assign west_sample      = samples_q[0 +: TILE_BITS];
  assign east_sample      = samples_q[TILE_SAMPLES*SAMPLE_BITS +: TILE_BITS];
  assign tile_mode        = mode_q;
  assign tile_tail_state  = tail_state_q;
  assign tile_ffe_taps    = ffe_taps_q;
  assign tile_dfe_taps    = dfe_taps_q;
  assign west_prefix_map  = west_prefix_q;
  assign east_prefix_map  = east_prefix_q;
  assign tile_entry_state = entry_state_q;
  assign west_cfg_we      = west_we_q;
  assign east_cfg_we      = east_we_q;
  assign tile_cfg_select  = select_q;
  assign tile_cfg_data    = data_q;

endmodule

// ============================================================================
// rxd_tile.sv : equalizer tile for four positions of a word
// ============================================================================

module rxd_tile
  import rxd_pkg::*;
(
  input  logic                                    core_clk,
  input  logic                                    rst_in,
  input  logic                                    gate_en_in,
  input  logic                                    entry_en_in,
  input  logic [SAMPLE_BITS*(FFE_TAPS+3)-1:0]     sample_in,
  input  logic                                    mode_in,
  input  logic [15:0]                             tail_state_in,
  input  logic [8*FFE_TAPS-1:0]                   ffe_tap_in,
  input  logic [15:0]                             dfe_tap_in,
  input  logic [7:0]                              prefix_map_in,
  input  logic [1:0]                              entry_state_in,
  input  logic                                    cfg_we_in,
  input  logic [1:0]                              cfg_sel_in,
  input  logic [31:0]                             cfg_data_in,
  output logic [7:0]                              tile_map_out,
  output logic [7:0]                              sym_out,
  output logic [3:0]                              dsum_out,
  output logic [3*FFE_TAPS-1:0]                   ffe_corr_out,
  output logic [5:0]                              dfe_corr_out,
  input  logic                                    scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                                    test_mode,
  input  logic [TILE_CHAINS-1:0]                  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [TILE_CHAINS-1:0]                  scan_out
);

  localparam int WINDOW     = FFE_TAPS + TILE_SAMPLES - 1;
  localparam int HOLD_SLOTS = 3;

  typedef struct packed {
    logic                     nrz;
    logic [WINDOW-1:0]        sample_sign;
    logic [3:0][3:0]          error_sign;
    logic [3:0][3:0][1:0]     partial_map;
  } word_hold_t;

  // Scan chains are stitched in the layout.
  assign scan_out = '0;

  // ==========================================================================
  // Clock gates
  // ==========================================================================

  logic              free_half_clk;
  logic              free_clk;
  logic              entry_clk;
  logic              config_clk;
  logic [11:2]       stage_clk;
  logic [5:2]        copy_clk;
  logic [5:2]        copy_change;
  logic [5:2]        copy_enable;
  logic              offset_stale_q;
  logic              point_stale_q;
  logic [HOLD_SLOTS-1:0] hold_clk;
  logic              pointer_clk;
  logic              pointer_enable;
  logic              control_clk;
  logic              control_enable;
  logic              copies_loaded_q;
  logic              copy_force;
  logic [1:0]        hold_pointer_q;

  logic              reset_q;
  logic              gate_en_q;
  logic              entry_en_q;
  logic [10:2]       word_valid;
  logic [3:1]        cfg_write_q;

  logic              gates_open;
  logic              entry_enable;
  logic              config_enable;
  logic [11:2]       stage_enable;

  assign gates_open    = ~gate_en_q;
  assign entry_enable  = entry_en_q | (|word_valid) | cfg_write_q[1] | cfg_write_q[3] | reset_q | gates_open;
  assign config_enable = cfg_write_q[1] | cfg_write_q[3] | gates_open;
  assign stage_enable  = {word_valid, entry_en_q} | {10{gates_open}};
  assign pointer_enable = (|word_valid[8:6]) | reset_q | gates_open;
  assign control_enable = entry_en_q | (|word_valid) | cfg_write_q[3] | reset_q | gates_open;
  assign copy_force     = ~copies_loaded_q;

  // Ungated registers sit behind two tied-high gates, so every register in
  // the tile is two gate levels from the clock pin.
  rxd_clock_gate u_free_gate_first (
    .clk         (core_clk),
    .enable      (1'b1),
    .test_enable (scan_en),
    .gated_clk   (free_half_clk)
  );

  rxd_clock_gate u_free_gate_second (
    .clk         (free_half_clk),
    .enable      (1'b1),
    .test_enable (scan_en),
    .gated_clk   (free_clk)
  );

  rxd_clock_gate u_entry_gate (
    .clk         (core_clk),
    .enable      (entry_enable),
    .test_enable (scan_en),
    .gated_clk   (entry_clk)
  );

  rxd_clock_gate u_config_gate (
    .clk         (entry_clk),
    .enable      (config_enable),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  for (genvar stage = 2; stage <= 11; stage++) begin : g_stage_gate
    rxd_clock_gate u_gate (
      .clk         (entry_clk),
      .enable      (stage_enable[stage]),
      .test_enable (scan_en),
      .gated_clk   (stage_clk[stage])
    );
  end

  // The taps and the slicer points that follow from them change only when
  // the taps or the thresholds do, so each of these registers loads only on
  // a valid word that may bring a different value. Holding an equal value
  // is the same as loading it. The first word after a reset loads them all,
  // because a register that is still unknown would never compare unequal
  // in a four-state simulation.
  for (genvar stage = 2; stage <= 5; stage++) begin : g_copy_gate
    assign copy_enable[stage] = stage_enable[stage] & (copy_change[stage] | copy_force | gates_open);

    rxd_clock_gate u_gate (
      .clk         (entry_clk),
      .enable      (copy_enable[stage]),
      .test_enable (scan_en),
      .gated_clk   (copy_clk[stage])
    );
  end

  // The word hold of edges 7 to 9 is a ring of three slots, of which each
  // valid word loads one. The slot pointer advances on every edge that a
  // word in stages 6 to 8 passes, so the slot that edge 10 reads is the one
  // written three such edges before.
  for (genvar slot = 0; slot < HOLD_SLOTS; slot++) begin : g_hold_gate
    rxd_clock_gate u_gate (
      .clk         (entry_clk),
      .enable      (stage_enable[7] & (hold_pointer_q == 2'(slot))),
      .test_enable (scan_en),
      .gated_clk   (hold_clk[slot])
    );
  end

  rxd_clock_gate u_control_gate (
    .clk         (entry_clk),
    .enable      (control_enable),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  rxd_clock_gate u_pointer_gate (
    .clk         (entry_clk),
    .enable      (pointer_enable),
    .test_enable (scan_en),
    .gated_clk   (pointer_clk)
  );

  // ==========================================================================
  // Reset, enables and valid pipeline
  // ==========================================================================

  always_ff @(posedge free_clk) begin
    reset_q   <= rst_in;
    gate_en_q <= gate_en_in;
  end

  always_ff @(posedge free_clk) begin
    if (reset_q) begin
      entry_en_q  <= 1'b0;
      cfg_write_q <= '0;
    end else begin
      entry_en_q  <= entry_en_in;
      cfg_write_q <= {cfg_write_q[2:1], cfg_we_in};
    end
  end

  // The valid bits and the copy flags hold while no word is in the tile, so
  // they run behind the entry gate.
  always_ff @(posedge control_clk) begin
    if (reset_q) begin
      word_valid      <= '0;
      copies_loaded_q <= 1'b0;
    end else begin
      word_valid      <= {word_valid[9:2], entry_en_q};
      copies_loaded_q <= copies_loaded_q | word_valid[5];
    end
  end

  // ==========================================================================
  // Configuration registers
  // ==========================================================================

  logic [3:0][7:0]   lookahead_q;
  logic [11:0]       threshold_low_q;
  logic [11:0]       threshold_mid_q;
  logic [11:0]       threshold_high_q;
  logic [9:0]        data_level_q;

  // The bus holds its data for four cycles after the write enable. Each
  // class loads at the edge that lets a write reach words captured at W + 8
  // and later: LA at W + 10 for the tail products, THR0 and THR1 at W + 12
  // for the slicer points.
  always_ff @(posedge config_clk) begin
    if (cfg_write_q[1] && cfg_sel_in == CFG_SEL_LA) begin
      lookahead_q <= cfg_data_in;
    end
    if (cfg_write_q[3] && cfg_sel_in == CFG_SEL_THR0) begin
      threshold_low_q <= cfg_data_in[11:0];
      threshold_mid_q <= cfg_data_in[27:16];
    end
    if (cfg_write_q[3] && cfg_sel_in == CFG_SEL_THR1) begin
      threshold_high_q <= cfg_data_in[11:0];
      data_level_q     <= cfg_data_in[25:16];
    end
  end

  // ==========================================================================
  // Input register (edge 2)
  // ==========================================================================

  logic [WINDOW-1:0][SAMPLE_BITS-1:0]  sample_e2;
  logic                                nrz_e2;
  logic [15:0]                         tail_state_e2;
  logic [FFE_TAPS-1:0][7:0]            ffe_tap_e2;
  logic [15:0]                         dfe_tap_e2;

  always_ff @(posedge stage_clk[2]) begin
    sample_e2     <= sample_in;
    nrz_e2        <= mode_in;
    tail_state_e2 <= tail_state_in;
  end

  assign copy_change[2] = (ffe_tap_in != ffe_tap_e2) | (dfe_tap_in != dfe_tap_e2);

  always_ff @(posedge copy_clk[2]) begin
    ffe_tap_e2 <= ffe_tap_in;
    dfe_tap_e2 <= dfe_tap_in;
  end

  // ==========================================================================
  // FFE and tail subtraction (edges 3 to 5)
  // ==========================================================================

  logic [TILE_SAMPLES-1:0][11:0]  equalized_e5;

  for (genvar position = 0; position < TILE_SAMPLES; position++) begin : g_position
    logic [FFE_TAPS-1:0][SAMPLE_BITS-1:0]  window;

    // tap i takes the sample i positions earlier
    always_comb begin
      for (int i = 0; i < FFE_TAPS; i++) begin
        window[i] = sample_e2[position + FFE_TAPS - 1 - i];
      end
    end

    rxd_tile_ffe u_ffe (
      .stage3_clk (stage_clk[3]),
      .stage4_clk (stage_clk[4]),
      .stage5_clk (stage_clk[5]),
      .sample     (window),
      .ffe_tap    (ffe_tap_e2),
      .tail_state (tail_state_e2),
      .lookahead  (lookahead_q[position]),
      .equalized  (equalized_e5[position])
    );
  end

  // sample signs and mode
  logic [WINDOW-1:0]  sample_sign_e2;
  logic [WINDOW-1:0]  sample_sign_e3;
  logic [WINDOW-1:0]  sample_sign_e4;
  logic [WINDOW-1:0]  sample_sign_e5;
  logic               nrz_e3;
  logic               nrz_e4;
  logic               nrz_e5;

  always_comb begin
    for (int k = 0; k < WINDOW; k++) begin
      sample_sign_e2[k] = sample_e2[k][SAMPLE_BITS-1];
    end
  end

  always_ff @(posedge stage_clk[3]) begin
    sample_sign_e3 <= sample_sign_e2;
    nrz_e3         <= nrz_e2;
  end

  always_ff @(posedge stage_clk[4]) begin
    sample_sign_e4 <= sample_sign_e3;
    nrz_e4         <= nrz_e3;
  end

  always_ff @(posedge stage_clk[5]) begin
    sample_sign_e5 <= sample_sign_e4;
    nrz_e5         <= nrz_e4;
  end

  // The offsets and points are sums of registers, so rather than compare
  // the sums, a flag marks an edge at which one of their inputs may have
  // changed, until the copy loads again. This keeps the adders off the
  // paths to the gates.
  assign copy_change[4] = offset_stale_q;
  assign copy_change[5] = point_stale_q;

  always_ff @(posedge control_clk) begin
    offset_stale_q <= reset_q | copy_enable[3] | (stage_enable[3] & (nrz_e2 != nrz_e3))
                      | (offset_stale_q & ~copy_enable[4]);
    point_stale_q  <= reset_q | copy_enable[4] | (stage_enable[4] & (nrz_e3 != nrz_e4))
                      | cfg_write_q[3] | (point_stale_q & ~copy_enable[5]);
  end

  // ==========================================================================
  // Speculative slicers (edges 3 to 6)
  // ==========================================================================

  logic [TILE_SAMPLES-1:0][3:0][1:0]  position_map;
  logic [TILE_SAMPLES-1:0][3:0]       position_error_sign;

  rxd_tile_slicer u_slicer (
    .dfe_tap_clk    (copy_clk[3]),
    .offset_clk     (copy_clk[4]),
    .point_clk      (copy_clk[5]),
    .dfe_tap        (dfe_tap_e2),
    .nrz_e3         (nrz_e3),
    .nrz_e4         (nrz_e4),
    .nrz_e5         (nrz_e5),
    .threshold_low  (threshold_low_q),
    .threshold_mid  (threshold_mid_q),
    .threshold_high (threshold_high_q),
    .data_level     (data_level_q),
    .equalized      (equalized_e5),
    .map            (position_map),
    .error_sign     (position_error_sign),
    .dfe_tap_change (copy_change[3])
  );

  // ==========================================================================
  // Map composition and tile map (edge 6)
  // ==========================================================================

  function automatic logic [3:0][1:0] compose(
    input logic [3:0][1:0] later,
    input logic [3:0][1:0] earlier
  );
    for (int u = 0; u < 4; u++) begin
      compose[u] = later[earlier[u]];
    end
  endfunction

  logic [3:0][3:0][1:0]  partial_map_d;
  logic [3:0][1:0]       upper_pair_map;

  // partial_map[j] takes the entry state to the decision of position j
  always_comb begin
    upper_pair_map   = compose(position_map[3], position_map[2]);
    partial_map_d[0] = position_map[0];
    partial_map_d[1] = compose(position_map[1], position_map[0]);
    partial_map_d[2] = compose(position_map[2], partial_map_d[1]);
    partial_map_d[3] = compose(upper_pair_map, partial_map_d[1]);
  end

  word_hold_t  hold_e6;
  word_hold_t  hold_e10;

  always_ff @(posedge stage_clk[6]) begin
    hold_e6.nrz         <= nrz_e5;
    hold_e6.sample_sign <= sample_sign_e5;
    hold_e6.error_sign  <= position_error_sign;
    hold_e6.partial_map <= partial_map_d;
  end

  assign tile_map_out = hold_e6.partial_map[3];

  // ==========================================================================
  // Word hold while the prefix is formed (edges 7 to 10)
  // ==========================================================================

  word_hold_t  [HOLD_SLOTS-1:0]  hold_slots;
  word_hold_t                    hold_read;

  always_ff @(posedge pointer_clk) begin
    if (reset_q || hold_pointer_q == 2'(HOLD_SLOTS - 1)) begin
      hold_pointer_q <= '0;
    end else begin
      hold_pointer_q <= hold_pointer_q + 2'd1;
    end
  end

  for (genvar slot = 0; slot < HOLD_SLOTS; slot++) begin : g_hold_slot
    word_hold_t  slot_q;

    always_ff @(posedge hold_clk[slot]) begin
      slot_q <= hold_e6;
    end

    assign hold_slots[slot] = slot_q;
  end

  always_comb begin
    case (hold_pointer_q)
      2'd1:    hold_read = hold_slots[1];
      2'd2:    hold_read = hold_slots[2];
      default: hold_read = hold_slots[0];
    endcase
  end

  logic [3:0][1:0]  prefix_map_e10;
  logic [1:0]       entry_state_e10;

  always_ff @(posedge stage_clk[10]) begin
    hold_e10        <= hold_read;
    prefix_map_e10  <= prefix_map_in;
    entry_state_e10 <= entry_state_in;
  end

  // ==========================================================================
  // Resolution and output register (edge 11)
  // ==========================================================================

  logic [7:0]                 symbol_d;
  logic [3:0]                 decision_half_sum_d;
  logic [FFE_TAPS-1:0][2:0]   ffe_half_correlation_d;
  logic [1:0][2:0]            dfe_half_correlation_d;
  logic [3:0]                 decision_half_sum_q;
  logic [FFE_TAPS-1:0][2:0]   ffe_half_correlation_q;
  logic [1:0][2:0]            dfe_half_correlation_q;

  rxd_tile_resolve u_resolve (
    .prefix_map           (prefix_map_e10),
    .entry_state          (entry_state_e10),
    .nrz                  (hold_e10.nrz),
    .partial_map          (hold_e10.partial_map),
    .error_sign           (hold_e10.error_sign),
    .sample_sign          (hold_e10.sample_sign),
    .symbol               (symbol_d),
    .decision_half_sum    (decision_half_sum_d),
    .ffe_half_correlation (ffe_half_correlation_d),
    .dfe_half_correlation (dfe_half_correlation_d)
  );

  always_ff @(posedge stage_clk[11]) begin
    sym_out                <= symbol_d;
    decision_half_sum_q    <= decision_half_sum_d;
    ffe_half_correlation_q <= ffe_half_correlation_d;
    dfe_half_correlation_q <= dfe_half_correlation_d;
  end

  // Sums of four odd terms are even, so the ports carry their halves.
  assign dsum_out     = decision_half_sum_q;
  assign ffe_corr_out = ffe_half_correlation_q;
  assign dfe_corr_out = dfe_half_correlation_q;

endmodule

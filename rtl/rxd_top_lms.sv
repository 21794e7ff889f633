// ============================================================================
// rxd_top_lms.sv : LMS accumulators, epoch shadow and taps in use
// ============================================================================

module rxd_top_lms
  import rxd_pkg::*;
(
  input  logic                             core_clk,
  input  logic                             scan_en,
  input  logic                             core_reset,
  input  logic                             gating,

  // tile correlations (edge 11)
  input  logic [TILES-1:0][3*FFE_TAPS-1:0] ffe_corr,
  input  logic [TILES-1:0][5:0]            dfe_corr,
  input  logic                             corr_valid,

  // steps (edge 13)
  input  logic                             sum_valid,
  input  logic [3:0]                       sum_step_ffe,
  input  logic [3:0]                       sum_step_dfe,
  input  logic                             sum_adapt_ffe,
  input  logic                             sum_adapt_dfe,

  // update (edge 14)
  input  logic                             update_valid,
  input  logic [3:0]                       update_index,

  // edge after the capture of word 16m - 1
  input  logic                             epoch_load,

  // tap register write at edge W + 21
  input  logic                             tap_write,
  input  logic                             tap_dfe,
  input  logic [3:0]                       tap_index,
  input  logic [1:0]                       tap_strobe,
  input  logic [15:0]                      tap_data,

  // reload
  input  logic                             reload_load,
  input  logic [FFE_TAPS-1:0][7:0]         reload_ffe,
  input  logic [15:0]                      reload_dfe,

  // taps in use and tap values, sign-magnitude
  output logic [8*FFE_TAPS-1:0]            ffe_taps,
  output logic [15:0]                      dfe_taps,
  output logic [FFE_TAPS-1:0][7:0]         ffe_now,
  output logic [15:0]                      dfe_now,
  output logic                             taps_changed
);

  // accumulators 0 to T-1 are A_i, T is B_1 and T+1 is B_2
  localparam int ACCS = FFE_TAPS + 2;

  logic                             free_clk;
  logic                             corr_clk;
  logic                             sum_clk;
  logic                             acc_clk;
  logic                             shadow_clk;
  logic                             taps_clk;
  logic                             reset_stage_q;
  logic                             reset_q;
  logic [TILES-1:0][3*FFE_TAPS-1:0] ffe_corr_q;
  logic [TILES-1:0][5:0]            dfe_corr_q;
  logic [ACCS-1:0][6:0]             corr_sum;
  logic [ACCS-1:0][22:0]            step;
  logic [ACCS-1:0][22:0]            step_q;
  logic [ACCS-1:0][23:0]            acc_q;
  logic [ACCS-1:0][23:0]            adapted;
  logic [ACCS-1:0][23:0]            acc_next;
  logic [ACCS-1:0]                  acc_load;
  logic [ACCS-1:0][7:0]             reload_value;
  logic [ACCS-1:0][7:0]             write_value;
  logic [ACCS-1:0]                  write_select;
  logic [ACCS-1:0][7:0]             shadow_q;
  logic [ACCS-1:0][7:0]             taps_q;
  logic [ACCS-1:0][7:0]             now_value;
  logic                             shadow_load;
  logic [ACCS-1:0]                  shadow_write;
  logic                             after_epoch_q;
  logic                             taps_load;

  // sign-magnitude to two's complement, 0x80 reads as 0
  function automatic logic [7:0] from_sign_magnitude(input logic [7:0] value);
    logic [7:0] magnitude;
    magnitude = {1'b0, value[6:0]};
    return value[7] ? (8'd0 - magnitude) : magnitude;
  endfunction

  // tap(A) = max(-127, A[23:16]) in sign-magnitude, 0 as 0x00
  function automatic logic [7:0] tap_of(input logic [7:0] upper);
    logic [6:0] magnitude;
    if (upper == 8'h80) begin
      magnitude = 7'd127;
    end else if (upper[7]) begin
      magnitude = 7'd0 - upper[6:0];
    end else begin
      magnitude = upper[6:0];
    end
    return {upper[7], magnitude};
  endfunction

  // A + step or A - step, saturated to 24 bits
  function automatic logic [23:0] step_of(input logic [23:0] acc, input logic [23:0] change,
                                          input logic subtract);
    logic [24:0] total;
    if (subtract) begin
      total = {acc[23], acc} - {change[23], change};
    end else begin
      total = {acc[23], acc} + {change[23], change};
    end
    if (total[24] != total[23]) begin
      return total[24] ? 24'h800000 : 24'h7fffff;
    end
    return total[23:0];
  endfunction

  // ---------------------------------------------------------------------------
  // Reset copies
  // ---------------------------------------------------------------------------

  rxd_clock_gate u_gate_free (
    .clk         (core_clk),
    .enable      (1'b1),
    .test_enable (scan_en),
    .gated_clk   (free_clk)
  );

  always_ff @(posedge free_clk) begin
    reset_stage_q <= core_reset;
    reset_q       <= reset_stage_q;
  end

  // The rows load the taps in use only after they change.
  always_ff @(posedge free_clk) begin
    taps_changed <= taps_load;
  end

  // ---------------------------------------------------------------------------
  // Correlations (edge 12) and steps (edge 13)
  // ---------------------------------------------------------------------------

  rxd_clock_gate u_gate_corr (
    .clk         (core_clk),
    .enable      (corr_valid | ~gating),
    .test_enable (scan_en),
    .gated_clk   (corr_clk)
  );

  always_ff @(posedge corr_clk) begin
    ffe_corr_q <= ffe_corr;
    dfe_corr_q <= dfe_corr;
  end

  // The tiles send half correlations, so these sums are C / 2.
  always_comb begin
    corr_sum = '0;
    for (int t = 0; t < TILES; t++) begin
      for (int i = 0; i < FFE_TAPS; i++) begin
        corr_sum[i] = corr_sum[i] + {{4{ffe_corr_q[t][3*i+2]}}, ffe_corr_q[t][3*i +: 3]};
      end
      corr_sum[FFE_TAPS]   = corr_sum[FFE_TAPS] + {{4{dfe_corr_q[t][2]}}, dfe_corr_q[t][2:0]};
      corr_sum[FFE_TAPS+1] = corr_sum[FFE_TAPS+1] + {{4{dfe_corr_q[t][5]}}, dfe_corr_q[t][5:3]};
    end
  end

  // C * 2^mu / 2, or 0 with adaptation off
  always_comb begin
    for (int i = 0; i < ACCS; i++) begin
      if (i < FFE_TAPS) begin
        step[i] = sum_adapt_ffe ? ({{16{corr_sum[i][6]}}, corr_sum[i]} << sum_step_ffe) : 23'd0;
      end else begin
        step[i] = sum_adapt_dfe ? ({{16{corr_sum[i][6]}}, corr_sum[i]} << sum_step_dfe) : 23'd0;
      end
    end
  end

  rxd_clock_gate u_gate_sum (
    .clk         (core_clk),
    .enable      (sum_valid | ~gating),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    step_q <= step;
  end

  // ---------------------------------------------------------------------------
  // Accumulators (edge 14)
  // ---------------------------------------------------------------------------

  always_comb begin
    for (int i = 0; i < FFE_TAPS; i++) begin
      reload_value[i] = reload_ffe[i];
      write_value[i]  = tap_data[7:0];
      write_select[i] = ~tap_dfe & (tap_index == 4'(i)) & tap_strobe[0];
      adapted[i]      = step_of(acc_q[i], {step_q[i], 1'b0}, 1'b1);
    end
    reload_value[FFE_TAPS]   = reload_dfe[7:0];
    reload_value[FFE_TAPS+1] = reload_dfe[15:8];
    write_value[FFE_TAPS]    = tap_data[7:0];
    write_value[FFE_TAPS+1]  = tap_data[15:8];
    write_select[FFE_TAPS]   = tap_dfe & tap_strobe[0];
    write_select[FFE_TAPS+1] = tap_dfe & tap_strobe[1];
    for (int i = FFE_TAPS; i < ACCS; i++) begin
      adapted[i] = step_of(acc_q[i], {step_q[i], 1'b0}, 1'b0);
    end
  end

  // A tap register write replaces the update of the same edge.
  always_comb begin
    for (int i = 0; i < ACCS; i++) begin
      acc_load[i] = reload_load | update_valid | (tap_write & write_select[i]);
      if (reload_load) begin
        acc_next[i] = {from_sign_magnitude(reload_value[i]), 16'd0};
      end else if (tap_write && write_select[i]) begin
        acc_next[i] = {from_sign_magnitude(write_value[i]), 16'd0};
      end else begin
        acc_next[i] = adapted[i];
      end
    end
  end

  rxd_clock_gate u_gate_acc (
    .clk         (core_clk),
    .enable      (update_valid | tap_write | reload_load | reset_q | ~gating),
    .test_enable (scan_en),
    .gated_clk   (acc_clk)
  );

  always_ff @(posedge acc_clk) begin
    for (int i = 0; i < ACCS; i++) begin
      if (reset_q) begin
        acc_q[i] <= 24'd0;
      end else if (acc_load[i]) begin
        acc_q[i] <= acc_next[i];
      end
    end
  end

  // set while the last word updated is word 16m
  always_ff @(posedge acc_clk) begin
    if (reset_q | reload_load) begin
      after_epoch_q <= 1'b0;
    end else if (update_valid) begin
      after_epoch_q <= update_index == 4'd0;
    end
  end

  // ---------------------------------------------------------------------------
  // Epoch shadow
  // ---------------------------------------------------------------------------

  // The shadow takes the update result of every word 16m, so epoch m + 1
  // uses tap() after word 16m whatever the bubbles. A tap write that
  // replaces the update of word 16m, at that update's edge or later with no
  // word updated since, goes to the shadow as well.
  assign shadow_load = update_valid & (update_index == 4'd0);

  always_comb begin
    for (int i = 0; i < ACCS; i++) begin
      shadow_write[i] = tap_write & write_select[i] & (shadow_load | (~update_valid & after_epoch_q));
    end
  end

  rxd_clock_gate u_gate_shadow (
    .clk         (core_clk),
    .enable      (shadow_load | (|shadow_write) | reload_load | ~gating),
    .test_enable (scan_en),
    .gated_clk   (shadow_clk)
  );

  always_ff @(posedge shadow_clk) begin
    for (int i = 0; i < ACCS; i++) begin
      if (reload_load) begin
        shadow_q[i] <= from_sign_magnitude(reload_value[i]);
      end else if (shadow_write[i]) begin
        shadow_q[i] <= from_sign_magnitude(write_value[i]);
      end else if (shadow_load) begin
        shadow_q[i] <= adapted[i][23:16];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Taps in use, from the reload and before every word 16m
  // ---------------------------------------------------------------------------

  // Loading at edge 1 of word 16m - 1 keeps that word on the old taps, because
  // its row registers load at the same edge.
  assign taps_load = epoch_load | reload_load;

  rxd_clock_gate u_gate_taps (
    .clk         (core_clk),
    .enable      (taps_load | ~gating),
    .test_enable (scan_en),
    .gated_clk   (taps_clk)
  );

  always_ff @(posedge taps_clk) begin
    for (int i = 0; i < ACCS; i++) begin
      if (reload_load) begin
        taps_q[i] <= tap_of(from_sign_magnitude(reload_value[i]));
      end else if (taps_load) begin
        taps_q[i] <= tap_of(shadow_q[i]);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Outputs
  // ---------------------------------------------------------------------------

  always_comb begin
    for (int i = 0; i < ACCS; i++) begin
      now_value[i] = tap_of(acc_q[i][23:16]);
    end
  end

  assign ffe_taps = taps_q[FFE_TAPS-1:0];
  assign dfe_taps = {taps_q[FFE_TAPS+1], taps_q[FFE_TAPS]};
  assign ffe_now  = now_value[FFE_TAPS-1:0];
  assign dfe_now  = {now_value[FFE_TAPS+1], now_value[FFE_TAPS]};

endmodule

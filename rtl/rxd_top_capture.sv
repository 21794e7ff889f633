// ============================================================================
// rxd_top_capture.sv : ADC word capture and sample history
// ============================================================================

module rxd_top_capture
  import rxd_pkg::*;
(
  input  logic                                              core_clk,
  input  logic                                              scan_en,
  input  logic                                              core_reset,
  input  logic                                              ready,
  input  logic                                              gating,
  input  logic [WORD_SAMPLES*SAMPLE_BITS-1:0]               adc_data,
  input  logic                                              adc_valid,
  output logic [(WORD_SAMPLES+FFE_TAPS-1)*SAMPLE_BITS-1:0]  window
);

  localparam int WORD_BITS    = WORD_SAMPLES * SAMPLE_BITS;
  localparam int HISTORY_BITS = (FFE_TAPS - 1) * SAMPLE_BITS;

  logic                    free_clk;
  logic                    capture_clk;
  logic                    history_clk;
  logic                    reset_stage_q;
  logic                    reset_q;
  logic                    gating_q;
  logic                    ready_q;
  logic                    word_valid_q;
  logic                    accept;
  logic [WORD_BITS-1:0]    capture_q;
  logic [HISTORY_BITS-1:0] history_q;

  assign accept = adc_valid & ready_q;

  // ---------------------------------------------------------------------------
  // Reset, ready and gating copies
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
    gating_q      <= gating;
  end

  always_ff @(posedge free_clk) begin
    if (reset_q) begin
      ready_q      <= 1'b0;
      word_valid_q <= 1'b0;
    end else begin
      ready_q      <= ready;
      word_valid_q <= accept;
    end
  end

  // ---------------------------------------------------------------------------
  // Capture register (edge 0)
  // ---------------------------------------------------------------------------

  // Only the rows read the capture register, in the cycle after a word is
  // accepted, so it needs no hold of its own when the gate is forced open.
  rxd_clock_gate u_gate_capture (
    .clk         (core_clk),
    .enable      (accept | ~gating_q),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    capture_q <= adc_data;
  end

  // ---------------------------------------------------------------------------
  // Sample history
  // ---------------------------------------------------------------------------

  // The history takes the last samples of a word at edge 1, together with
  // the row registers, so it still holds the previous word's samples then.
  rxd_clock_gate u_gate_history (
    .clk         (core_clk),
    .enable      (word_valid_q | reset_q | ~gating_q),
    .test_enable (scan_en),
    .gated_clk   (history_clk)
  );

  always_ff @(posedge history_clk) begin
    if (reset_q) begin
      history_q <= '0;
    end else if (word_valid_q) begin
      history_q <= capture_q[WORD_BITS-HISTORY_BITS +: HISTORY_BITS];
    end
  end

  assign window = {capture_q, history_q};

endmodule

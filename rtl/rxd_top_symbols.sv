// ============================================================================
// rxd_top_symbols.sv : symbol spine register and output register
// ============================================================================

module rxd_top_symbols
  import rxd_pkg::*;
(
  input  logic                  core_clk,
  input  logic                  scan_en,
  input  logic                  core_reset,
  input  logic                  gating,
  input  logic [TILES-1:0][7:0] tile_symbols,
  input  logic                  spine_valid,
  input  logic                  output_valid,
  output logic [127:0]          sym_data,
  output logic                  sym_valid
);

  logic                  free_clk;
  logic                  spine_clk;
  logic                  output_clk;
  logic                  reset_stage_q;
  logic                  reset_q;
  logic                  gating_q;
  logic [TILES-1:0][7:0] spine_q;
  logic [127:0]          sym_data_q;
  logic                  sym_valid_q;

  // ---------------------------------------------------------------------------
  // Reset and gating copies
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

  // ---------------------------------------------------------------------------
  // Spine register toward the north (edge 12)
  // ---------------------------------------------------------------------------

  rxd_clock_gate u_gate_spine (
    .clk         (core_clk),
    .enable      (spine_valid | ~gating_q),
    .test_enable (scan_en),
    .gated_clk   (spine_clk)
  );

  always_ff @(posedge spine_clk) begin
    spine_q <= tile_symbols;
  end

  // ---------------------------------------------------------------------------
  // Output register (edge 13)
  // ---------------------------------------------------------------------------

  rxd_clock_gate u_gate_output (
    .clk         (core_clk),
    .enable      (output_valid | reset_q | ~gating_q),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    if (reset_q) begin
      sym_data_q <= '0;
    end else if (output_valid) begin
      sym_data_q <= spine_q;
    end
  end

  always_ff @(posedge free_clk) begin
    if (reset_q) begin
      sym_valid_q <= 1'b0;
    end else begin
      sym_valid_q <= output_valid;
    end
  end

  assign sym_data  = sym_data_q;
  assign sym_valid = sym_valid_q;

endmodule

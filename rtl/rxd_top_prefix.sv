// ============================================================================
// rxd_top_prefix.sv : tile map prefix and DFE state loop
// ============================================================================

module rxd_top_prefix
  import rxd_pkg::*;
(
  input  logic                  core_clk,
  input  logic                  scan_en,
  input  logic                  core_reset,
  input  logic                  gating,
  input  logic [TILES-1:0][7:0] tile_map,
  input  logic                  map_valid,
  input  logic                  prefix_valid,
  input  logic                  loop_valid,
  input  logic                  loop_restart,
  output logic [TILES-1:0][7:0] prefix_map,
  output logic [1:0]            entry_state
);

  // entry u at [2u+1:2u]
  localparam logic [7:0] IDENTITY = 8'b11_10_01_00;

  logic                  free_clk;
  logic                  map_clk;
  logic                  prefix_clk;
  logic                  loop_clk;
  logic                  reset_stage_q;
  logic                  reset_q;
  logic [TILES-1:0][7:0] map_q;
  logic [TILES-1:0][7:0] inclusive;
  logic [TILES-1:1][7:0] prefix_q;
  logic [7:0]            full_q;
  logic [1:0]            state_q;

  // (outer o inner)(u) = outer(inner(u))
  function automatic logic [7:0] compose(input logic [7:0] outer, input logic [7:0] inner);
    logic [7:0] result;
    for (int u = 0; u < 4; u++) begin
      result[2*u +: 2] = outer[2*inner[2*u +: 2] +: 2];
    end
    return result;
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

  // ---------------------------------------------------------------------------
  // Tile maps at the spine centre (edge 7)
  // ---------------------------------------------------------------------------

  rxd_clock_gate u_gate_map (
    .clk         (core_clk),
    .enable      (map_valid | ~gating),
    .test_enable (scan_en),
    .gated_clk   (map_clk)
  );

  always_ff @(posedge map_clk) begin
    map_q <= tile_map;
  end

  // ---------------------------------------------------------------------------
  // Prefix compositions (edge 8)
  // ---------------------------------------------------------------------------

  // inclusive prefix in four levels, each tile above a block boundary taking
  // the composition of everything below that boundary
  always_comb begin
    inclusive = map_q;
    for (int level = 0; level < 4; level++) begin
      for (int t = 0; t < TILES; t++) begin
        if (((t >> level) & 1) == 1) begin
          inclusive[t] = compose(inclusive[t], inclusive[((t >> level) << level) - 1]);
        end
      end
    end
  end

  rxd_clock_gate u_gate_prefix (
    .clk         (core_clk),
    .enable      (prefix_valid | ~gating),
    .test_enable (scan_en),
    .gated_clk   (prefix_clk)
  );

  always_ff @(posedge prefix_clk) begin
    prefix_q <= inclusive[TILES-2:0];
    full_q   <= inclusive[TILES-1];
  end

  // ---------------------------------------------------------------------------
  // DFE state loop (edge 9)
  // ---------------------------------------------------------------------------

  assign entry_state = loop_restart ? 2'd0 : state_q;

  rxd_clock_gate u_gate_loop (
    .clk         (core_clk),
    .enable      (loop_valid | reset_q | ~gating),
    .test_enable (scan_en),
    .gated_clk   (loop_clk)
  );

  always_ff @(posedge loop_clk) begin
    if (reset_q) begin
      state_q <= 2'd0;
    end else if (loop_valid) begin
      state_q <= full_q[2*entry_state +: 2];
    end
  end

  assign prefix_map = {prefix_q, IDENTITY};

endmodule

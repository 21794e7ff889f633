// ============================================================================
// rxd_tile_slicer.sv : speculative slicers, position maps and error signs
// ============================================================================

module rxd_tile_slicer
  import rxd_pkg::*;
(
  input  logic                                dfe_tap_clk,
  input  logic                                offset_clk,
  input  logic                                point_clk,
  input  logic [15:0]                         dfe_tap,
  input  logic                                nrz_e3,
  input  logic                                nrz_e4,
  input  logic                                nrz_e5,
  input  logic [11:0]                         threshold_low,
  input  logic [11:0]                         threshold_mid,
  input  logic [11:0]                         threshold_high,
  input  logic [9:0]                          data_level,
  input  logic [TILE_SAMPLES-1:0][11:0]       equalized,
  output logic [TILE_SAMPLES-1:0][3:0][1:0]   map,
  output logic [TILE_SAMPLES-1:0][3:0]        error_sign,
  output logic                                dfe_tap_change
);

  // points of one state: three thresholds, then the error points at
  // levels -3, -1, +1 and +3 times the data level
  localparam int POINTS      = 7;
  localparam int POINT_LOW   = 0;
  localparam int POINT_MID   = 1;
  localparam int POINT_HIGH  = 2;
  localparam int POINT_ERROR = 3;

  function automatic logic signed [7:0] coefficient(input logic [7:0] code);
    logic signed [7:0] magnitude;
    magnitude   = {1'b0, code[6:0]};
    coefficient = code[7] ? -magnitude : magnitude;
  endfunction

  // ==========================================================================
  // DFE taps (edge 3)
  // ==========================================================================

  logic [15:0]  dfe_tap_e3;

  assign dfe_tap_change = dfe_tap != dfe_tap_e3;

  always_ff @(posedge dfe_tap_clk) begin
    dfe_tap_e3 <= dfe_tap;
  end

  // ==========================================================================
  // Offsets of the four previous states (edge 4)
  // ==========================================================================

  logic signed [9:0]  first_tap;
  logic signed [9:0]  second_tap;
  logic signed [9:0]  triple_first_tap;
  logic signed [9:0]  offset_d [4];
  logic signed [9:0]  offset_e4 [4];

  // PAM4 states are levels -3, -1, +1, +3 of the last symbol. NRZ states
  // hold the last decision in bit 0 and the one before it in bit 1.
  always_comb begin
    first_tap        = 10'(coefficient(dfe_tap_e3[7:0]));
    second_tap       = 10'(coefficient(dfe_tap_e3[15:8]));
    triple_first_tap = first_tap + (first_tap <<< 1);
    if (nrz_e3) begin
      offset_d[0] = -first_tap - second_tap;
      offset_d[1] = first_tap - second_tap;
      offset_d[2] = second_tap - first_tap;
      offset_d[3] = first_tap + second_tap;
    end else begin
      offset_d[0] = -triple_first_tap;
      offset_d[1] = -first_tap;
      offset_d[2] = first_tap;
      offset_d[3] = triple_first_tap;
    end
  end

  always_ff @(posedge offset_clk) begin
    offset_e4 <= offset_d;
  end

  // ==========================================================================
  // Comparison points (edge 5)
  // ==========================================================================

  logic signed [12:0]            low_base;
  logic signed [12:0]            single_level;
  logic signed [12:0]            triple_level;
  logic signed [12:0]            offset_wide;
  logic [3:0][POINTS-1:0][12:0]  point_d;
  logic [3:0][POINTS-1:0][12:0]  point_e5;

  // NRZ slices at zero, so its first point is the offset alone.
  always_comb begin
    low_base     = nrz_e4 ? 13'sd0 : 13'($signed(threshold_low));
    single_level = 13'(data_level);
    triple_level = single_level + (single_level <<< 1);
    for (int u = 0; u < 4; u++) begin
      offset_wide                    = 13'(offset_e4[u]);
      point_d[u][POINT_LOW]          = offset_wide + low_base;
      point_d[u][POINT_MID]          = offset_wide + 13'($signed(threshold_mid));
      point_d[u][POINT_HIGH]         = offset_wide + 13'($signed(threshold_high));
      point_d[u][POINT_ERROR]        = offset_wide - triple_level;
      point_d[u][POINT_ERROR + 1]    = offset_wide - single_level;
      point_d[u][POINT_ERROR + 2]    = offset_wide + single_level;
      point_d[u][POINT_ERROR + 3]    = offset_wide + triple_level;
    end
  end

  always_ff @(posedge point_clk) begin
    point_e5 <= point_d;
  end

  // ==========================================================================
  // Slicers, maps and candidate error signs (edge 6)
  // ==========================================================================

  logic signed [12:0]    sample_wide;
  logic [POINTS-1:0]     above;
  logic [1:0]            level;
  logic [2:0]            error_index;

  // v >= point is z_u >= threshold, and z_u - dl * lv(d) >= 0 for the
  // error points.
  always_comb begin
    for (int p = 0; p < TILE_SAMPLES; p++) begin
      sample_wide = 13'($signed(equalized[p]));
      for (int u = 0; u < 4; u++) begin
        for (int k = 0; k < POINTS; k++) begin
          above[k] = sample_wide >= $signed(point_e5[u][k]);
        end
        level = 2'(above[POINT_LOW]) + 2'(above[POINT_MID]) + 2'(above[POINT_HIGH]);
        if (nrz_e5) begin
          map[p][u]   = {1'(u % 2), above[POINT_LOW]};
          error_index = 3'(POINT_ERROR + 1) + 3'(above[POINT_LOW]);
        end else begin
          map[p][u]   = level;
          error_index = 3'(POINT_ERROR) + 3'(level);
        end
        error_sign[p][u] = above[error_index];
      end
    end
  end

endmodule

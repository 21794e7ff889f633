// ============================================================================
// rxd_tile_ffe.sv : FFE and tail subtraction for one position
// ============================================================================

module rxd_tile_ffe
  import rxd_pkg::*;
(
  input  logic                                  stage3_clk,
  input  logic                                  stage4_clk,
  input  logic                                  stage5_clk,
  input  logic [FFE_TAPS-1:0][SAMPLE_BITS-1:0]  sample,
  input  logic [FFE_TAPS-1:0][7:0]              ffe_tap,
  input  logic [15:0]                           tail_state,
  input  logic [7:0]                            lookahead,
  output logic [11:0]                           equalized
);

  localparam int PRODUCT_BITS = 14;
  localparam int SUM_BITS     = PRODUCT_BITS + $clog2(FFE_TAPS);
  localparam int TAIL_BITS    = 23;

  function automatic logic signed [7:0] coefficient(input logic [7:0] code);
    logic signed [7:0] magnitude;
    magnitude   = {1'b0, code[6:0]};
    coefficient = code[7] ? -magnitude : magnitude;
  endfunction

  // ==========================================================================
  // Products (edge 3)
  // ==========================================================================

  logic signed [PRODUCT_BITS-1:0]  product_d [FFE_TAPS];
  logic signed [PRODUCT_BITS-1:0]  product_e3 [FFE_TAPS];
  logic signed [TAIL_BITS-12:0]    tail_product_d;
  logic signed [TAIL_BITS-12:0]    tail_product_e3;

  // Bits of the tail product below 2^11 cannot carry into the rounding of
  // rnd_12, so only bit 11 and up are registered.
  always_comb begin
    for (int i = 0; i < FFE_TAPS; i++) begin
      product_d[i] = $signed(sample[i]) * coefficient(ffe_tap[i]);
    end
    tail_product_d = (TAIL_BITS-11)'(
      (TAIL_BITS'($signed(tail_state)) * TAIL_BITS'(coefficient(lookahead))) >>> 11);
  end

  always_ff @(posedge stage3_clk) begin
    product_e3      <= product_d;
    tail_product_e3 <= tail_product_d;
  end

  // ==========================================================================
  // FFE sum and rounded tail (edge 4)
  // ==========================================================================

  logic signed [SUM_BITS-1:0]   sum_d;
  logic signed [SUM_BITS-5:0]   sum_e4;
  logic signed [10:0]           tail_d;
  logic signed [10:0]           tail_e4;

  // The half-up offset of the FFE rounding enters the sum as a constant.
  always_comb begin
    sum_d = SUM_BITS'(8);
    for (int i = 0; i < FFE_TAPS; i++) begin
      sum_d = sum_d + SUM_BITS'(product_e3[i]);
    end
    tail_d = 11'((tail_product_e3 + (TAIL_BITS-11)'(1)) >>> 1);
  end

  // only the bits above the rounding point are kept
  always_ff @(posedge stage4_clk) begin
    sum_e4  <= (SUM_BITS-4)'(sum_d >>> 4);
    tail_e4 <= tail_d;
  end

  // ==========================================================================
  // Saturation and tail subtraction (edge 5)
  // ==========================================================================

  logic                 sum_sign;
  logic signed [9:0]    ffe_out;
  logic signed [11:0]   equalized_d;

  // saturate when the bits above the result disagree with the sign
  always_comb begin
    sum_sign = sum_e4[SUM_BITS-5];
    if (sum_e4[SUM_BITS-5:9] != {(SUM_BITS-13){sum_sign}}) begin
      ffe_out = {sum_sign, {9{~sum_sign}}};
    end else begin
      ffe_out = sum_e4[9:0];
    end
    equalized_d = 12'(ffe_out) - 12'(tail_e4);
  end

  always_ff @(posedge stage5_clk) begin
    equalized <= equalized_d;
  end

endmodule

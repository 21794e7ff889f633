// ============================================================================
// rxd_tile_resolve.sv : decision resolution, symbols and LMS correlations
// ============================================================================

module rxd_tile_resolve
  import rxd_pkg::*;
(
  input  logic [3:0][1:0]                        prefix_map,
  input  logic [1:0]                             entry_state,
  input  logic                                   nrz,
  input  logic [3:0][3:0][1:0]                   partial_map,
  input  logic [3:0][3:0]                        error_sign,
  input  logic [FFE_TAPS+TILE_SAMPLES-2:0]       sample_sign,
  output logic [7:0]                             symbol,
  output logic [3:0]                             decision_half_sum,
  output logic [FFE_TAPS-1:0][2:0]               ffe_half_correlation,
  output logic [1:0][2:0]                        dfe_half_correlation
);

  // ==========================================================================
  // States and decisions
  // ==========================================================================

  logic [1:0]        tile_state;
  logic [3:0][1:0]   previous;
  logic [3:0][1:0]   decision;
  logic [3:0]        error_positive;

  // previous[j] is the state before position j, decision[j] the one after it
  always_comb begin
    tile_state = prefix_map[entry_state];
    for (int j = 0; j < 4; j++) begin
      decision[j] = partial_map[j][tile_state];
    end
    previous[0] = tile_state;
    for (int j = 1; j < 4; j++) begin
      previous[j] = decision[j-1];
    end
    for (int j = 0; j < 4; j++) begin
      error_positive[j] = error_sign[j][previous[j]];
    end
  end

  // ==========================================================================
  // Symbols and decision sum
  // ==========================================================================

  logic [3:0]  level_count;

  // Gray code in PAM4; NRZ keeps the new decision in bit 0 of its state
  always_comb begin
    level_count = '0;
    for (int j = 0; j < 4; j++) begin
      if (nrz) begin
        symbol[2*j +: 2] = {1'b0, decision[j][0]};
        level_count      = level_count + 4'(decision[j][0]);
      end else begin
        symbol[2*j +: 2] = {decision[j][1], decision[j][1] ^ decision[j][0]};
        level_count      = level_count + 4'(decision[j]);
      end
    end
    decision_half_sum = nrz ? level_count - 4'd2 : level_count - 4'd6;
  end

  // ==========================================================================
  // LMS correlations
  // ==========================================================================

  function automatic logic [2:0] correlate(input logic [3:0] agree);
    logic [2:0] count;
    count = 3'(agree[0]) + 3'(agree[1]) + 3'(agree[2]) + 3'(agree[3]);
    correlate = count - 3'd2;
  endfunction

  logic [3:0]  ffe_agree;
  logic [3:0]  first_agree;
  logic [3:0]  second_agree;

  // A product of signs is +1 where a positive error meets a sample with a
  // clear sign bit, or a negative error a set one.
  always_comb begin
    for (int i = 0; i < FFE_TAPS; i++) begin
      for (int j = 0; j < 4; j++) begin
        ffe_agree[j] = error_positive[j] ^ sample_sign[j + FFE_TAPS - 1 - i];
      end
      ffe_half_correlation[i] = correlate(ffe_agree);
    end
    for (int j = 0; j < 4; j++) begin
      first_agree[j]  = error_positive[j] ~^ (nrz ? previous[j][0] : previous[j][1]);
      second_agree[j] = error_positive[j] ~^ previous[j][1];
    end
    dfe_half_correlation[0] = correlate(first_agree);
    dfe_half_correlation[1] = nrz ? correlate(second_agree) : 3'd0;
  end

endmodule

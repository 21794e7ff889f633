// ============================================================================
// rxd_top_iir.sv : IIR state loop and word-indexed state queue
// ============================================================================

module rxd_top_iir
  import rxd_pkg::*;
(
  input  logic                  core_clk,
  input  logic                  scan_en,
  input  logic                  core_reset,
  input  logic                  gating,
  input  logic [TILES-1:0][3:0] dsum,
  input  logic                  dsum_valid,
  input  logic                  sum_valid,
  input  logic                  update_valid,
  input  logic                  update_restart,
  input  logic [15:0]           update_shift,
  input  logic [3:0]            update_index,
  input  logic [3:0]            read_index,
  output logic [15:0]           queue_head,
  output logic [15:0]           state
);

  localparam int QUEUE_DEPTH = 16;

  logic                   free_clk;
  logic                   dsum_clk;
  logic                   sum_clk;
  logic                   state_clk;
  logic                   reset_stage_q;
  logic                   reset_q;
  logic [TILES-1:0][3:0]  dsum_q;
  logic [7:0]             decision_sum;
  logic [7:0]             decision_sum_q;
  logic signed [15:0]     state_q;
  logic [15:0]            shifted;
  logic                   round_bit;
  logic [17:0]            prev_wide;
  logic [17:0]            decay_wide;
  logic [17:0]            update_wide;
  logic [17:0]            sum_wide;
  logic [15:0]            state_next;
  logic [15:0]            queue [QUEUE_DEPTH];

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
  // Decision partial sums (edge 12) and U (edge 13)
  // ---------------------------------------------------------------------------

  rxd_clock_gate u_gate_dsum (
    .clk         (core_clk),
    .enable      (dsum_valid | ~gating),
    .test_enable (scan_en),
    .gated_clk   (dsum_clk)
  );

  always_ff @(posedge dsum_clk) begin
    dsum_q <= dsum;
  end

  // The tiles send half sums, so this is D / 2.
  always_comb begin
    decision_sum = 8'd0;
    for (int t = 0; t < TILES; t++) begin
      decision_sum = decision_sum + {{4{dsum_q[t][3]}}, dsum_q[t]};
    end
  end

  rxd_clock_gate u_gate_sum (
    .clk         (core_clk),
    .enable      (sum_valid | ~gating),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    decision_sum_q <= decision_sum;
  end

  // ---------------------------------------------------------------------------
  // State loop (edge 14)
  // ---------------------------------------------------------------------------

  // S - rnd_k(S) + U, with rnd_k(S) = (S >>> k) + S[k-1] for k > 0
  always_comb begin
    shifted   = 16'd0;
    round_bit = 1'b0;
    for (int k = 0; k < 16; k++) begin
      shifted = shifted | ({16{update_shift[k]}} & 16'(state_q >>> k));
      if (k > 0) begin
        round_bit = round_bit | (update_shift[k] & state_q[k-1]);
      end
    end
  end

  assign prev_wide   = {{2{state_q[15]}}, state_q};
  assign decay_wide  = {{2{state_q[15]}}, shifted} + {17'd0, round_bit};
  assign update_wide = {{5{decision_sum_q[7]}}, decision_sum_q, 5'd0};
  assign sum_wide    = prev_wide - decay_wide + update_wide;

  // A restart word starts from S = 0, which leaves U alone, so the restart
  // selects at the end of the loop rather than at its start.
  always_comb begin
    if (update_restart) begin
      state_next = update_wide[15:0];
    end else if (sum_wide[17] && (sum_wide[16:15] != 2'b11)) begin
      state_next = 16'h8000;
    end else if (!sum_wide[17] && (sum_wide[16:15] != 2'b00)) begin
      state_next = 16'h7fff;
    end else begin
      state_next = sum_wide[15:0];
    end
  end

  rxd_clock_gate u_gate_state (
    .clk         (core_clk),
    .enable      (update_valid | reset_q | ~gating),
    .test_enable (scan_en),
    .gated_clk   (state_clk)
  );

  always_ff @(posedge state_clk) begin
    if (reset_q) begin
      state_q <= 16'sd0;
    end else if (update_valid) begin
      state_q <= state_next;
    end
  end

  // ---------------------------------------------------------------------------
  // State queue
  // ---------------------------------------------------------------------------

  // Slot w mod 16 takes S(w) at edge 14 of word w. Word w reads slot
  // (w + 1) mod 16 at its edge 0, which is S(w - 15).
  for (genvar slot = 0; slot < QUEUE_DEPTH; slot++) begin : g_queue
    logic        slot_clk;
    logic        slot_load;
    logic [15:0] slot_q;

    assign slot_load = update_valid & (update_index == 4'(slot));

    rxd_clock_gate u_gate (
      .clk         (core_clk),
      .enable      (slot_load | ~gating),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      if (slot_load) begin
        slot_q <= state_next;
      end
    end

    assign queue[slot] = slot_q;
  end

  assign queue_head = queue[read_index];
  assign state      = state_q;

endmodule

// ============================================================================
// rxd_top_tags.sv : word tags, word count and valid pipeline
// ============================================================================

module rxd_top_tags
  import rxd_pkg::*;
(
  input  logic        core_clk,
  input  logic        scan_en,
  input  logic        core_reset,
  input  logic        ready,
  input  logic        gating,
  input  logic        adc_valid,

  // working copies
  input  logic        mode,
  input  logic        adapt_ffe,
  input  logic        adapt_dfe,
  input  logic [3:0]  shift,
  input  logic [3:0]  step_ffe,
  input  logic [3:0]  step_dfe,

  // state queue
  input  logic [15:0] queue_head,
  output logic [3:0]  read_index,

  // capture (edge 0)
  output logic        epoch_load,
  output logic        word_mode,
  output logic [15:0] word_tail_state,

  // valid bits of the words that the stage registers at the centre load
  output logic        map_valid,
  output logic        prefix_valid,
  output logic        loop_valid,
  output logic        result_valid,
  output logic        sum_valid,
  output logic        update_valid,

  // DFE state loop (edge 9)
  output logic        loop_restart,

  // LMS step (edge 13)
  output logic [3:0]  sum_step_ffe,
  output logic [3:0]  sum_step_dfe,
  output logic        sum_adapt_ffe,
  output logic        sum_adapt_dfe,

  // IIR and LMS update (edge 14)
  output logic        update_restart,
  output logic [15:0] update_shift,
  output logic [3:0]  update_index
);

  localparam int STAGES   = 14;
  localparam int TAG_BITS = 15;

  // oldest state that a word may use, in words since its segment start
  localparam logic [3:0] AGE_FULL = 4'(TAIL_DELAY);

  logic                free_clk;
  logic                word_clk;
  logic                count_clk;
  logic                update_clk;
  logic                reset_stage_q;
  logic                reset_q;
  logic                ready_q;
  logic [STAGES-1:0]   valid_q;
  logic [3:0]          word_index_q;
  logic                first_q;
  logic                last_mode_q;
  logic [3:0]          last_age_q;
  logic [3:0]          update_index_q;
  logic                accept;
  logic                restart;
  logic [3:0]          age;
  logic [TAG_BITS-1:0] word_tag;
  logic [TAG_BITS-1:0] tag [STAGES-1];
  logic                last_clk;
  logic                last_restart_q;
  logic [15:0]         last_shift_q;
  logic [TAG_BITS-1:0] word_tag_q;
  logic                mode_q;
  logic [15:0]         tail_state_q;

  assign accept = adc_valid & ready_q;

  // ---------------------------------------------------------------------------
  // Reset and ready copies, valid pipeline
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

  always_ff @(posedge free_clk) begin
    if (reset_q) begin
      ready_q <= 1'b0;
      valid_q <= '0;
    end else begin
      ready_q <= ready;
      valid_q <= {valid_q[STAGES-2:0], accept};
    end
  end

  // ---------------------------------------------------------------------------
  // Restart and segment age
  // ---------------------------------------------------------------------------

  assign restart    = first_q | (mode != last_mode_q);
  assign read_index = word_index_q + 4'd1;

  always_comb begin
    if (restart) begin
      age = 4'd0;
    end else if (last_age_q == AGE_FULL) begin
      age = AGE_FULL;
    end else begin
      age = last_age_q + 4'd1;
    end
  end

  assign word_tag = {restart, adapt_dfe, adapt_ffe, step_dfe, step_ffe, shift};

  // ---------------------------------------------------------------------------
  // Word count
  // ---------------------------------------------------------------------------

  rxd_clock_gate u_gate_count (
    .clk         (core_clk),
    .enable      (accept | reset_q | ~gating),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (reset_q) begin
      word_index_q <= 4'd0;
      first_q      <= 1'b1;
      last_mode_q  <= 1'b0;
      last_age_q   <= 4'd0;
    end else if (accept) begin
      word_index_q <= word_index_q + 4'd1;
      first_q      <= 1'b0;
      last_mode_q  <= mode;
      last_age_q   <= age;
    end
  end

  // index of the word that reaches the update stage next
  rxd_clock_gate u_gate_update (
    .clk         (core_clk),
    .enable      (valid_q[STAGES-1] | reset_q | ~gating),
    .test_enable (scan_en),
    .gated_clk   (update_clk)
  );

  always_ff @(posedge update_clk) begin
    if (reset_q) begin
      update_index_q <= 4'd0;
    end else if (valid_q[STAGES-1]) begin
      update_index_q <= update_index_q + 4'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Word tags (edge 0)
  // ---------------------------------------------------------------------------

  rxd_clock_gate u_gate_word (
    .clk         (core_clk),
    .enable      (accept | ~gating),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk) begin
    mode_q       <= mode;
    tail_state_q <= (age == AGE_FULL) ? queue_head : 16'd0;
    word_tag_q   <= word_tag;
  end

  assign tag[0] = word_tag_q;

  // ---------------------------------------------------------------------------
  // Tag pipeline (edges 1 to 12)
  // ---------------------------------------------------------------------------

  for (genvar stage = 1; stage < STAGES - 1; stage++) begin : g_stage
    logic                stage_clk;
    logic [TAG_BITS-1:0] tag_q;

    rxd_clock_gate u_gate (
      .clk         (core_clk),
      .enable      (valid_q[stage-1] | ~gating),
      .test_enable (scan_en),
      .gated_clk   (stage_clk)
    );

    always_ff @(posedge stage_clk) begin
      tag_q <= tag[stage-1];
    end

    assign tag[stage] = tag_q;
  end

  // ---------------------------------------------------------------------------
  // Update tags (edge 13)
  // ---------------------------------------------------------------------------

  // The shift goes to the IIR loop one-hot, so that it costs one AND-OR
  // level inside the loop.
  rxd_clock_gate u_gate_last (
    .clk         (core_clk),
    .enable      (valid_q[STAGES-2] | ~gating),
    .test_enable (scan_en),
    .gated_clk   (last_clk)
  );

  always_ff @(posedge last_clk) begin
    last_restart_q <= tag[STAGES-2][14];
    last_shift_q   <= 16'd1 << tag[STAGES-2][3:0];
  end

  // ---------------------------------------------------------------------------
  // Outputs
  // ---------------------------------------------------------------------------

  // The word captured last was 16m - 1, so the shadow is final and the next
  // word starts epoch m. Registered inputs only, to keep the port off the
  // taps in use.
  assign epoch_load       = valid_q[0] & (word_index_q == 4'd0);
  assign word_mode        = mode_q;
  assign word_tail_state  = tail_state_q;
  assign map_valid        = valid_q[6];
  assign prefix_valid     = valid_q[7];
  assign loop_valid       = valid_q[8];
  assign result_valid     = valid_q[11];
  assign sum_valid        = valid_q[12];
  assign update_valid     = valid_q[13];
  assign loop_restart     = tag[8][14];
  assign sum_adapt_dfe    = tag[STAGES-2][13];
  assign sum_adapt_ffe    = tag[STAGES-2][12];
  assign sum_step_dfe     = tag[STAGES-2][11:8];
  assign sum_step_ffe     = tag[STAGES-2][7:4];
  assign update_restart   = last_restart_q;
  assign update_shift     = last_shift_q;
  assign update_index     = update_index_q;

endmodule

// ============================================================================
// rxd_top_config.sv : working copies, configuration bus and reload
// ============================================================================

module rxd_top_config
  import rxd_pkg::*;
(
  input  logic                     core_clk,
  input  logic                     scan_en,
  input  logic                     cfg_phase,
  input  logic                     core_reset,
  input  logic                     rf_reset,

  // register file
  input  logic [3:0]               ctrl,
  input  logic [3:0]               shift,
  input  logic [3:0]               step_ffe,
  input  logic [3:0]               step_dfe,
  input  logic [31:0]              thr0,
  input  logic [31:0]              thr1,
  input  logic [TILES-1:0][31:0]   lookahead,
  input  logic                     event_flag,
  input  logic [9:0]               event_address,
  input  logic [31:0]              event_data,
  input  logic [1:0]               event_strobe,

  // working copies
  output logic                     word_mode,
  output logic                     word_adapt_ffe,
  output logic                     word_adapt_dfe,
  output logic                     gating,
  output logic [3:0]               word_shift,
  output logic [3:0]               word_step_ffe,
  output logic [3:0]               word_step_dfe,

  // configuration bus toward the rows, loaded at edge W + 7
  output logic                     bus_valid,
  output logic [1:0]               bus_select,
  output logic [3:0]               bus_tile,
  output logic                     bus_all,
  output logic [31:0]              bus_data,

  // tap register write at edge W + 21
  output logic                     tap_write,
  output logic                     tap_dfe,
  output logic [3:0]               tap_index,
  output logic [1:0]               tap_strobe,
  output logic [15:0]              tap_data,

  // reload and datapath ready
  output logic                     reload_load,
  output logic                     ready
);

  // A core reset released at edge E is seen by the sequencer at E + 5, two
  // edges after the register file check at E + 3. The ready copies add one
  // edge and acceptance one more, so the sequencer raises ready when its
  // count reaches RELOAD_START - 7 and the first word is taken at E + 128.
  localparam logic [6:0] READY_COUNT = 7'(RELOAD_START - 7);

  // one configuration bus write every 4 counts: 16 LA, THR0 and THR1
  localparam int         BUS_WRITES  = TILES + 2;
  localparam logic [6:0] LAST_SEND   = 7'(4 * (BUS_WRITES - 1) + 1);
  // working copies and accumulators, once the bus writes have reached the tiles
  localparam logic [6:0] LOAD_COUNT  = 7'd100;

  // tap writes wait 16 edges in the queue, from W + 5 to W + 21
  localparam int TAP_WAIT  = 16;
  localparam int TAP_SLOTS = 4;

  logic                   free_clk;
  logic                   first_clk;
  logic                   bus_clk;
  logic                   working_clk;
  logic                   sequence_clk;
  logic                   slot_clk;
  logic                   pointer_clk;
  logic                   reset_stage_q;
  logic                   reset_q;
  logic                   rf_ready_q;

  // event chain, high after edge W + 1 + k, W + 4 + k and W + 5 + k
  logic [2:0]             event_q;
  logic [3:0]             bus_q;
  logic [TAP_WAIT-1:0]    tap_q;

  // first stage, north (edge W + 4)
  logic [9:0]             first_address_q;
  logic [31:0]            first_data_q;
  logic [1:0]             first_strobe_q;

  // second stage, spine centre (edge W + 7)
  logic [1:0]             bus_select_q;
  logic [3:0]             bus_tile_q;
  logic                   bus_all_q;
  logic [31:0]            bus_data_q;

  logic                   mode_q;
  logic                   adapt_ffe_q;
  logic                   adapt_dfe_q;
  logic                   gating_q;
  logic [3:0]             shift_q;
  logic [3:0]             step_ffe_q;
  logic [3:0]             step_dfe_q;

  logic [6:0]             count_q;
  logic                   ready_q;
  logic                   reload_load_q;

  logic [22:0]            slot_q [TAP_SLOTS];
  logic [1:0]             write_pointer_q;
  logic [1:0]             read_pointer_q;

  logic                   first_load;
  logic                   reload_send;
  logic [4:0]             reload_step;
  logic [9:0]             reload_address;
  logic [31:0]            reload_data;
  logic                   start;
  logic                   running;
  logic                   is_ctrl;
  logic                   is_iir;
  logic                   is_step;
  logic                   is_thr0;
  logic                   is_thr1;
  logic                   is_lookahead;
  logic                   is_ffe;
  logic                   is_dfe;
  logic                   is_working;
  logic                   is_bus;
  logic                   is_tap;
  logic                   working_load;
  logic                   tap_push;
  logic [22:0]            tap_slot;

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
    rf_ready_q    <= ~rf_reset;
  end

  // ---------------------------------------------------------------------------
  // Reload sequencer
  // ---------------------------------------------------------------------------

  assign running      = (count_q != 7'd0);
  assign start        = ~running & ~ready_q & rf_ready_q;
  assign reload_send  = (count_q[1:0] == 2'b01) & (count_q <= LAST_SEND);
  assign reload_step  = count_q[6:2];

  rxd_clock_gate u_gate_sequence (
    .clk         (core_clk),
    .enable      (start | running | reset_q),
    .test_enable (scan_en),
    .gated_clk   (sequence_clk)
  );

  always_ff @(posedge sequence_clk) begin
    if (reset_q) begin
      count_q <= 7'd0;
    end else if (start) begin
      count_q <= 7'd1;
    end else if (count_q == READY_COUNT) begin
      count_q <= 7'd0;
    end else if (running) begin
      count_q <= count_q + 7'd1;
    end
  end

  always_ff @(posedge free_clk) begin
    if (reset_q) begin
      ready_q       <= 1'b0;
      reload_load_q <= 1'b0;
    end else begin
      ready_q       <= ready_q | (count_q == READY_COUNT);
      reload_load_q <= (count_q == LOAD_COUNT - 7'd1);
    end
  end

  always_comb begin
    if (reload_step == 5'(TILES)) begin
      reload_address = ADDR_THR0[11:2];
      reload_data    = thr0;
    end else if (reload_step == 5'(TILES + 1)) begin
      reload_address = ADDR_THR1[11:2];
      reload_data    = thr1;
    end else begin
      reload_address = ADDR_LA[11:2] + {6'd0, reload_step[3:0]};
      reload_data    = lookahead[reload_step[3:0]];
    end
  end

  // ---------------------------------------------------------------------------
  // Event chain
  // ---------------------------------------------------------------------------

  // The write flag holds for one cfg_clk cycle. The core side takes it in
  // the first half only, so every write gives one event.
  always_ff @(posedge free_clk) begin
    if (reset_q) begin
      event_q <= 3'd0;
      bus_q   <= 4'd0;
      tap_q   <= '0;
    end else begin
      event_q <= {event_q[1:0], event_flag & ~cfg_phase};
      bus_q   <= {bus_q[2] & is_bus, bus_q[1:0], first_load};
      tap_q   <= {tap_q[TAP_WAIT-2:0], tap_push};
    end
  end

  // ---------------------------------------------------------------------------
  // First stage (edge W + 4)
  // ---------------------------------------------------------------------------

  assign first_load = event_q[2] | reload_send;

  rxd_clock_gate u_gate_first (
    .clk         (core_clk),
    .enable      (first_load),
    .test_enable (scan_en),
    .gated_clk   (first_clk)
  );

  always_ff @(posedge first_clk) begin
    if (reload_send) begin
      first_address_q <= reload_address;
      first_data_q    <= reload_data;
      first_strobe_q  <= 2'b00;
    end else begin
      first_address_q <= event_address;
      first_data_q    <= event_data;
      first_strobe_q  <= event_strobe;
    end
  end

  assign is_ctrl      = (first_address_q == ADDR_CTRL[11:2]);
  assign is_iir       = (first_address_q == ADDR_IIR[11:2]);
  assign is_step      = (first_address_q == ADDR_STEP[11:2]);
  assign is_thr0      = (first_address_q == ADDR_THR0[11:2]);
  assign is_thr1      = (first_address_q == ADDR_THR1[11:2]);
  assign is_dfe       = (first_address_q == ADDR_DFE_TAP[11:2]);
  assign is_lookahead = (first_address_q[9:4] == ADDR_LA[11:6]);
  assign is_ffe       = (first_address_q[9:4] == ADDR_FFE_TAP[11:6]);
  assign is_working   = is_ctrl | is_iir | is_step;
  assign is_bus       = is_lookahead | is_thr0 | is_thr1;
  assign is_tap       = is_ffe | is_dfe;

  // ---------------------------------------------------------------------------
  // Working copies (edge W + 7)
  // ---------------------------------------------------------------------------

  assign working_load = bus_q[2] & is_working;

  rxd_clock_gate u_gate_working (
    .clk         (core_clk),
    .enable      (working_load | reload_load | reset_q),
    .test_enable (scan_en),
    .gated_clk   (working_clk)
  );

  always_ff @(posedge working_clk) begin
    if (reset_q) begin
      mode_q      <= 1'b0;
      adapt_ffe_q <= 1'b0;
      adapt_dfe_q <= 1'b0;
      gating_q    <= 1'b1;
      shift_q     <= 4'd4;
      step_ffe_q  <= 4'd0;
      step_dfe_q  <= 4'd0;
    end else if (reload_load) begin
      mode_q      <= ctrl[0];
      adapt_ffe_q <= ctrl[1];
      adapt_dfe_q <= ctrl[2];
      gating_q    <= ctrl[3];
      shift_q     <= shift;
      step_ffe_q  <= step_ffe;
      step_dfe_q  <= step_dfe;
    end else if (working_load) begin
      if (is_ctrl) begin
        mode_q      <= first_data_q[0];
        adapt_ffe_q <= first_data_q[1];
        adapt_dfe_q <= first_data_q[2];
        gating_q    <= first_data_q[3];
      end
      if (is_iir) begin
        shift_q <= first_data_q[3:0];
      end
      if (is_step) begin
        step_ffe_q <= first_data_q[3:0];
        step_dfe_q <= first_data_q[11:8];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Second stage, spine centre (edge W + 7)
  // ---------------------------------------------------------------------------

  rxd_clock_gate u_gate_bus (
    .clk         (core_clk),
    .enable      (bus_q[2] & is_bus),
    .test_enable (scan_en),
    .gated_clk   (bus_clk)
  );

  always_ff @(posedge bus_clk) begin
    bus_tile_q <= first_address_q[3:0];
    bus_all_q  <= ~is_lookahead;
    bus_data_q <= first_data_q;
    if (is_thr0) begin
      bus_select_q <= CFG_SEL_THR0;
    end else if (is_thr1) begin
      bus_select_q <= CFG_SEL_THR1;
    end else begin
      bus_select_q <= CFG_SEL_LA;
    end
  end

  // ---------------------------------------------------------------------------
  // Tap write queue (edge W + 5 to W + 21)
  // ---------------------------------------------------------------------------

  // Writes come at least 4 edges apart, so at most 4 wait at once.
  assign tap_push = bus_q[0] & is_tap;
  assign tap_slot = {is_dfe, first_address_q[3:0], first_strobe_q, first_data_q[15:0]};

  rxd_clock_gate u_gate_slot (
    .clk         (core_clk),
    .enable      (tap_push),
    .test_enable (scan_en),
    .gated_clk   (slot_clk)
  );

  always_ff @(posedge slot_clk) begin
    slot_q[write_pointer_q] <= tap_slot;
  end

  rxd_clock_gate u_gate_pointer (
    .clk         (core_clk),
    .enable      (tap_push | tap_write | reset_q),
    .test_enable (scan_en),
    .gated_clk   (pointer_clk)
  );

  always_ff @(posedge pointer_clk) begin
    if (reset_q) begin
      write_pointer_q <= 2'd0;
      read_pointer_q  <= 2'd0;
    end else begin
      if (tap_push) begin
        write_pointer_q <= write_pointer_q + 2'd1;
      end
      if (tap_write) begin
        read_pointer_q <= read_pointer_q + 2'd1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Outputs
  // ---------------------------------------------------------------------------

  assign word_mode      = mode_q;
  assign word_adapt_ffe = adapt_ffe_q;
  assign word_adapt_dfe = adapt_dfe_q;
  assign gating         = gating_q;
  assign word_shift     = shift_q;
  assign word_step_ffe  = step_ffe_q;
  assign word_step_dfe  = step_dfe_q;

  assign bus_valid      = bus_q[3];
  assign bus_select     = bus_select_q;
  assign bus_tile       = bus_tile_q;
  assign bus_all        = bus_all_q;
  assign bus_data       = bus_data_q;

  assign tap_write      = tap_q[TAP_WAIT-1];
  assign tap_dfe        = slot_q[read_pointer_q][22];
  assign tap_index      = slot_q[read_pointer_q][21:18];
  assign tap_strobe     = slot_q[read_pointer_q][17:16];
  assign tap_data       = slot_q[read_pointer_q][15:0];

  assign reload_load    = reload_load_q;
  assign ready          = ready_q;

endmodule

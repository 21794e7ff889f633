// ============================================================================
// rxd_top_clock_reset.sv : cfg_clk gate, reset synchronizers and flags
// ============================================================================

module rxd_top_clock_reset (
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic cfg_rst_n,
  input  logic scan_en,
  input  logic test_mode,
  output logic cfg_clk,
  output logic cfg_phase,
  output logic core_reset,
  output logic rf_reset,
  output logic axi_cancel,
  output logic port_block,
  output logic write_block
);

  logic free_clk;
  logic core_rst_sync_n;
  logic cfg_rst_sync_n;
  logic core_reset_q;
  logic cfg_phase_q;
  logic rf_reset_q;
  logic axi_cancel_q;
  logic phase_next;
  logic rf_reset_next;
  logic axi_cancel_next;
  logic port_block_q;
  logic write_block_q;

  // ---------------------------------------------------------------------------
  // Free-running registers
  // ---------------------------------------------------------------------------

  rxd_clock_gate u_gate_free (
    .clk         (core_clk),
    .enable      (1'b1),
    .test_enable (scan_en),
    .gated_clk   (free_clk)
  );

  // reset synchronizers
  rxd_sync u_sync_core (
    .clk (free_clk),
    .d   (core_rst_n),
    .q   (core_rst_sync_n)
  );

  rxd_sync u_sync_cfg (
    .clk (free_clk),
    .d   (cfg_rst_n),
    .q   (cfg_rst_sync_n)
  );

  // core reset copy, the root of every datapath reset chain
  always_ff @(posedge free_clk) begin
    core_reset_q <= ~core_rst_sync_n;
  end

  // cfg_clk phase
  // The phase register folds in the core reset and its next value, so it is
  // exactly phase AND NOT core reset and drives the gate and the port alone.
  assign phase_next = core_rst_sync_n & ~core_reset_q & ~cfg_phase_q;

  always_ff @(posedge free_clk) begin
    cfg_phase_q <= phase_next;
  end

  // register file reset flag, cleared only at a cfg_clk edge
  always_comb begin
    rf_reset_next = rf_reset_q;
    if (!cfg_rst_sync_n) begin
      rf_reset_next = 1'b1;
    end else if (cfg_phase_q) begin
      rf_reset_next = 1'b0;
    end
  end

  always_ff @(posedge free_clk) begin
    rf_reset_q <= rf_reset_next;
  end

  // A write ready raised just before a core reset is frozen while cfg_clk
  // stops. Hold it off until the first cfg_clk edge after the reset.
  always_comb begin
    axi_cancel_next = axi_cancel_q;
    if (core_reset_q) begin
      axi_cancel_next = 1'b1;
    end else if (cfg_phase_q) begin
      axi_cancel_next = 1'b0;
    end
  end

  always_ff @(posedge free_clk) begin
    axi_cancel_q <= axi_cancel_next;
  end

  // handshake output masks
  // The masks change only at edges after which cfg_phase is low, so the
  // master samples a change no earlier than two core_clk cycles later. The
  // constraints take that as a two-cycle path to the AXI4-Lite outputs.
  always_ff @(posedge free_clk) begin
    if (!phase_next) begin
      port_block_q  <= ~core_rst_sync_n | rf_reset_next;
      write_block_q <= ~core_rst_sync_n | rf_reset_next | axi_cancel_next;
    end
  end

  // ---------------------------------------------------------------------------
  // cfg_clk gate
  // ---------------------------------------------------------------------------

  rxd_clock_gate u_gate_cfg (
    .clk         (core_clk),
    .enable      (cfg_phase_q),
    .test_enable (test_mode),
    .gated_clk   (cfg_clk)
  );

  assign cfg_phase  = cfg_phase_q;
  assign core_reset = core_reset_q;
  assign rf_reset   = rf_reset_q;
  assign axi_cancel = axi_cancel_q;
  assign port_block  = port_block_q;
  assign write_block = write_block_q;

endmodule

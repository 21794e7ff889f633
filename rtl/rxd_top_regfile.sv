// ============================================================================
// rxd_top_regfile.sv : AXI4-Lite slave and register file
// ============================================================================

module rxd_top_regfile
  import rxd_pkg::*;
(
  input  logic                     core_clk,
  input  logic                     cfg_clk,
  input  logic                     scan_en,
  input  logic                     cfg_phase,
  input  logic                     core_reset,
  input  logic                     rf_reset,
  input  logic                     axi_cancel,
  input  logic                     port_block,
  input  logic                     write_block,
  input  logic                     ready,

  // state shown by the read-only registers
  input  logic [15:0]              iir_state,
  input  logic [FFE_TAPS-1:0][7:0] ffe_now,
  input  logic [15:0]              dfe_now,

  // AXI4-Lite slave
  input  logic [11:0]              axi_awaddr,
  input  logic                     axi_awvalid,
  output logic                     axi_awready,
  input  logic [31:0]              axi_wdata,
  input  logic [3:0]               axi_wstrb,
  input  logic                     axi_wvalid,
  output logic                     axi_wready,
  output logic [1:0]               axi_bresp,
  output logic                     axi_bvalid,
  input  logic                     axi_bready,
  input  logic [11:0]              axi_araddr,
  input  logic                     axi_arvalid,
  output logic                     axi_arready,
  output logic [31:0]              axi_rdata,
  output logic [1:0]               axi_rresp,
  output logic                     axi_rvalid,
  input  logic                     axi_rready,

  // register contents
  output logic [3:0]               ctrl,
  output logic [3:0]               shift,
  output logic [3:0]               step_ffe,
  output logic [3:0]               step_dfe,
  output logic [31:0]              thr0,
  output logic [31:0]              thr1,
  output logic [FFE_TAPS-1:0][7:0] ffe_tap,
  output logic [15:0]              dfe_tap,
  output logic [TILES-1:0][31:0]   lookahead,

  // last write performed
  output logic                     event_flag,
  output logic [9:0]               event_address,
  output logic [31:0]              event_data,
  output logic [1:0]               event_strobe
);

  // ---------------------------------------------------------------------------
  // Register map
  // ---------------------------------------------------------------------------

  localparam logic [31:0] ID_VALUE    = 32'h5258_0100 | 32'(FFE_TAPS);

  localparam logic [3:0]  CTRL_RESET  = 4'b1000;
  localparam logic [3:0]  IIR_RESET   = 4'd4;
  localparam logic [11:0] TH_LO_RESET = 12'hf80;
  localparam logic [11:0] TH_HI_RESET = 12'h080;
  localparam logic [9:0]  DL_RESET    = 10'h040;
  localparam logic [7:0]  MAIN_RESET  = 8'h40;


  logic                     free_clk;
  logic                     port_clk;
  logic                     event_clk;
  logic                     event_data_clk;
  logic                     read_clk;
  logic                     ctrl_clk;
  logic                     iir_clk;
  logic                     step_clk;
  logic                     thr0_clk;
  logic                     thr1_clk;
  logic                     dfe_clk;
  logic                     status_clk;

  logic                     reset_stage_q;
  logic                     reset_q;
  logic                     ready_q;

  logic                     awready_q;
  logic                     arready_q;
  logic                     bvalid_q;
  logic                     rvalid_q;
  logic                     event_flag_q;
  logic [9:0]               event_address_q;
  logic [31:0]              event_data_q;
  logic [1:0]               event_strobe_q;
  logic [31:0]              rdata_q;

  logic [3:0]               ctrl_q;
  logic [3:0]               shift_q;
  logic [3:0]               step_ffe_q;
  logic [3:0]               step_dfe_q;
  logic [11:0]              th_lo_q;
  logic [11:0]              th_mid_q;
  logic [11:0]              th_hi_q;
  logic [9:0]               dl_q;
  logic [7:0]               ffe_tap_q [FFE_TAPS];
  logic [15:0]              dfe_tap_q;
  logic [31:0]              lookahead_q [TILES];

  logic                     status_ready_q;
  logic [15:0]              status_state_q;
  logic [FFE_TAPS-1:0][7:0] status_ffe_q;
  logic [15:0]              status_dfe_q;

  logic                     write_fire;
  logic                     read_fire;
  logic [9:0]               write_word;
  logic [3:0]               write_index;
  logic                     write_ctrl;
  logic                     write_iir;
  logic                     write_step;
  logic                     write_thr0;
  logic                     write_thr1;
  logic                     write_dfe;
  logic                     write_ffe;
  logic                     write_lookahead;
  logic                     write_mapped;
  logic [31:0]              byte_mask;
  logic [31:0]              read_value;

  // ---------------------------------------------------------------------------
  // Core side: reset and ready copies, read-only registers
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
    end else begin
      ready_q <= ready;
    end
  end

  // The read-only registers load in every cycle that is not followed by a
  // cfg_clk edge, so a read at edge X sees the state after edge X - 2. They
  // clear one edge ahead of the datapath, so a read right after a short
  // core reset already returns 0.
  rxd_clock_gate u_gate_status (
    .clk         (core_clk),
    .enable      (~cfg_phase | reset_stage_q),
    .test_enable (scan_en),
    .gated_clk   (status_clk)
  );

  always_ff @(posedge status_clk) begin
    if (reset_stage_q) begin
      status_ready_q <= 1'b0;
      status_state_q <= 16'd0;
      status_ffe_q   <= '0;
      status_dfe_q   <= 16'd0;
    end else begin
      status_ready_q <= ready_q;
      status_state_q <= iir_state;
      status_ffe_q   <= ffe_now;
      status_dfe_q   <= dfe_now;
    end
  end

  // ---------------------------------------------------------------------------
  // Handshakes
  // ---------------------------------------------------------------------------

  assign write_fire = awready_q & axi_awvalid & axi_wvalid & ~axi_cancel;
  assign read_fire  = arready_q & axi_arvalid;

  rxd_clock_gate u_gate_port (
    .clk         (cfg_clk),
    .enable      (1'b1),
    .test_enable (scan_en),
    .gated_clk   (port_clk)
  );

  // Writes wait for the datapath.
  always_ff @(posedge port_clk) begin
    if (rf_reset) begin
      awready_q    <= 1'b0;
      arready_q    <= 1'b0;
      bvalid_q     <= 1'b0;
      rvalid_q     <= 1'b0;
      event_flag_q <= 1'b0;
    end else begin
      awready_q    <= axi_awvalid & axi_wvalid & ~bvalid_q & ~awready_q & ready_q & ~axi_cancel;
      arready_q    <= axi_arvalid & ~rvalid_q & ~arready_q;
      event_flag_q <= write_fire & write_mapped;
      if (write_fire) begin
        bvalid_q <= 1'b1;
      end else if (axi_bready) begin
        bvalid_q <= 1'b0;
      end
      if (read_fire) begin
        rvalid_q <= 1'b1;
      end else if (axi_rready) begin
        rvalid_q <= 1'b0;
      end
    end
  end

  assign axi_awready = awready_q & ~write_block;
  assign axi_wready  = awready_q & ~write_block;
  assign axi_bvalid  = bvalid_q & ~port_block;
  assign axi_arready = arready_q & ~port_block;
  assign axi_rvalid  = rvalid_q & ~port_block;
  assign axi_bresp   = 2'b00;
  assign axi_rresp   = 2'b00;
  assign axi_rdata   = rdata_q;

  // ---------------------------------------------------------------------------
  // Write decode
  // ---------------------------------------------------------------------------

  assign write_word      = axi_awaddr[11:2];
  assign write_index     = axi_awaddr[5:2];
  assign write_ctrl      = (write_word == ADDR_CTRL[11:2]);
  assign write_iir       = (write_word == ADDR_IIR[11:2]);
  assign write_step      = (write_word == ADDR_STEP[11:2]);
  assign write_thr0      = (write_word == ADDR_THR0[11:2]);
  assign write_thr1      = (write_word == ADDR_THR1[11:2]);
  assign write_dfe       = (write_word == ADDR_DFE_TAP[11:2]);
  assign write_ffe       = (axi_awaddr[11:6] == ADDR_FFE_TAP[11:6]) & (32'(write_index) < FFE_TAPS);
  assign write_lookahead = (axi_awaddr[11:6] == ADDR_LA[11:6]);
  assign write_mapped    = write_ctrl | write_iir | write_step | write_thr0 | write_thr1
                         | write_dfe | write_ffe | write_lookahead;

  assign byte_mask = {{8{axi_wstrb[3]}}, {8{axi_wstrb[2]}}, {8{axi_wstrb[1]}}, {8{axi_wstrb[0]}}};

  // contents of the read-write registers in their layout, 0 elsewhere
  function automatic logic [31:0] stored_value(input logic [9:0] word);
    logic [31:0] value;
    value = 32'd0;
    case (word)
      ADDR_CTRL[11:2]:    value = {28'd0, ctrl_q};
      ADDR_IIR[11:2]:     value = {28'd0, shift_q};
      ADDR_STEP[11:2]:    value = {20'd0, step_dfe_q, 4'd0, step_ffe_q};
      ADDR_THR0[11:2]:    value = {4'd0, th_mid_q, 4'd0, th_lo_q};
      ADDR_THR1[11:2]:    value = {6'd0, dl_q, 4'd0, th_hi_q};
      ADDR_DFE_TAP[11:2]: value = {16'd0, dfe_tap_q};
      default:            value = 32'd0;
    endcase
    if ((word[9:4] == ADDR_FFE_TAP[11:6]) && (32'(word[3:0]) < FFE_TAPS)) begin
      value = {24'd0, ffe_tap_q[word[3:0]]};
    end
    if (word[9:4] == ADDR_LA[11:6]) begin
      value = lookahead_q[word[3:0]];
    end
    return value;
  endfunction

  // ---------------------------------------------------------------------------
  // Last write, for the configuration bus and the accumulators
  // ---------------------------------------------------------------------------

  rxd_clock_gate u_gate_event (
    .clk         (cfg_clk),
    .enable      (write_fire),
    .test_enable (scan_en),
    .gated_clk   (event_clk)
  );

  always_ff @(posedge event_clk) begin
    event_address_q <= write_word;
    event_strobe_q  <= axi_wstrb[1:0];
  end

  // The data is taken from the written register at the next cfg_clk edge,
  // before a cfg reset can clear it there. No reset, so that a write that
  // was performed still reaches the datapath.
  rxd_clock_gate u_gate_event_data (
    .clk         (cfg_clk),
    .enable      (event_flag_q),
    .test_enable (scan_en),
    .gated_clk   (event_data_clk)
  );

  always_ff @(posedge event_data_clk) begin
    event_data_q <= stored_value(event_address_q);
  end

  // ---------------------------------------------------------------------------
  // Read-write registers
  // ---------------------------------------------------------------------------

  rxd_clock_gate u_gate_ctrl (
    .clk         (cfg_clk),
    .enable      ((write_fire & write_ctrl) | rf_reset),
    .test_enable (scan_en),
    .gated_clk   (ctrl_clk)
  );

  always_ff @(posedge ctrl_clk) begin
    if (rf_reset) begin
      ctrl_q <= CTRL_RESET;
    end else begin
      ctrl_q <= (ctrl_q & ~byte_mask[3:0]) | (axi_wdata[3:0] & byte_mask[3:0]);
    end
  end

  rxd_clock_gate u_gate_iir (
    .clk         (cfg_clk),
    .enable      ((write_fire & write_iir) | rf_reset),
    .test_enable (scan_en),
    .gated_clk   (iir_clk)
  );

  always_ff @(posedge iir_clk) begin
    if (rf_reset) begin
      shift_q <= IIR_RESET;
    end else begin
      shift_q <= (shift_q & ~byte_mask[3:0]) | (axi_wdata[3:0] & byte_mask[3:0]);
    end
  end

  rxd_clock_gate u_gate_step (
    .clk         (cfg_clk),
    .enable      ((write_fire & write_step) | rf_reset),
    .test_enable (scan_en),
    .gated_clk   (step_clk)
  );

  always_ff @(posedge step_clk) begin
    if (rf_reset) begin
      step_ffe_q <= 4'd0;
      step_dfe_q <= 4'd0;
    end else begin
      step_ffe_q <= (step_ffe_q & ~byte_mask[3:0]) | (axi_wdata[3:0] & byte_mask[3:0]);
      step_dfe_q <= (step_dfe_q & ~byte_mask[11:8]) | (axi_wdata[11:8] & byte_mask[11:8]);
    end
  end

  rxd_clock_gate u_gate_thr0 (
    .clk         (cfg_clk),
    .enable      ((write_fire & write_thr0) | rf_reset),
    .test_enable (scan_en),
    .gated_clk   (thr0_clk)
  );

  always_ff @(posedge thr0_clk) begin
    if (rf_reset) begin
      th_lo_q  <= TH_LO_RESET;
      th_mid_q <= 12'd0;
    end else begin
      th_lo_q  <= (th_lo_q & ~byte_mask[11:0]) | (axi_wdata[11:0] & byte_mask[11:0]);
      th_mid_q <= (th_mid_q & ~byte_mask[27:16]) | (axi_wdata[27:16] & byte_mask[27:16]);
    end
  end

  rxd_clock_gate u_gate_thr1 (
    .clk         (cfg_clk),
    .enable      ((write_fire & write_thr1) | rf_reset),
    .test_enable (scan_en),
    .gated_clk   (thr1_clk)
  );

  always_ff @(posedge thr1_clk) begin
    if (rf_reset) begin
      th_hi_q <= TH_HI_RESET;
      dl_q    <= DL_RESET;
    end else begin
      th_hi_q <= (th_hi_q & ~byte_mask[11:0]) | (axi_wdata[11:0] & byte_mask[11:0]);
      dl_q    <= (dl_q & ~byte_mask[25:16]) | (axi_wdata[25:16] & byte_mask[25:16]);
    end
  end

  rxd_clock_gate u_gate_dfe (
    .clk         (cfg_clk),
    .enable      ((write_fire & write_dfe) | rf_reset),
    .test_enable (scan_en),
    .gated_clk   (dfe_clk)
  );

  always_ff @(posedge dfe_clk) begin
    if (rf_reset) begin
      dfe_tap_q <= 16'd0;
    end else begin
      dfe_tap_q <= (dfe_tap_q & ~byte_mask[15:0]) | (axi_wdata[15:0] & byte_mask[15:0]);
    end
  end

  for (genvar tap = 0; tap < FFE_TAPS; tap++) begin : g_ffe_tap
    logic       tap_clk;
    logic [7:0] tap_q;

    rxd_clock_gate u_gate (
      .clk         (cfg_clk),
      .enable      ((write_fire & write_ffe & (write_index == 4'(tap))) | rf_reset),
      .test_enable (scan_en),
      .gated_clk   (tap_clk)
    );

    always_ff @(posedge tap_clk) begin
      if (rf_reset) begin
        tap_q <= (tap == PRECURSORS) ? MAIN_RESET : 8'd0;
      end else begin
        tap_q <= (tap_q & ~byte_mask[7:0]) | (axi_wdata[7:0] & byte_mask[7:0]);
      end
    end

    assign ffe_tap_q[tap] = tap_q;
    assign ffe_tap[tap]   = tap_q;
  end

  for (genvar tile = 0; tile < TILES; tile++) begin : g_lookahead
    logic        tile_clk;
    logic [31:0] tile_q;

    rxd_clock_gate u_gate (
      .clk         (cfg_clk),
      .enable      ((write_fire & write_lookahead & (write_index == 4'(tile))) | rf_reset),
      .test_enable (scan_en),
      .gated_clk   (tile_clk)
    );

    always_ff @(posedge tile_clk) begin
      if (rf_reset) begin
        tile_q <= 32'd0;
      end else begin
        tile_q <= (tile_q & ~byte_mask) | (axi_wdata & byte_mask);
      end
    end

    assign lookahead_q[tile] = tile_q;
    assign lookahead[tile]   = tile_q;
  end

  // ---------------------------------------------------------------------------
  // Read data
  // ---------------------------------------------------------------------------

  always_comb begin
    read_value = stored_value(axi_araddr[11:2]);
    if (axi_araddr[11:2] == ADDR_ID[11:2]) begin
      read_value = ID_VALUE;
    end
    if (axi_araddr[11:2] == ADDR_STATUS[11:2]) begin
      read_value = {31'd0, status_ready_q};
    end
    if (axi_araddr[11:2] == ADDR_IIR_STATE[11:2]) begin
      read_value = {{16{status_state_q[15]}}, status_state_q};
    end
    if (axi_araddr[11:2] == ADDR_DFE_NOW[11:2]) begin
      read_value = {16'd0, status_dfe_q};
    end
    if ((axi_araddr[11:6] == ADDR_FFE_NOW[11:6]) && (32'(axi_araddr[5:2]) < FFE_TAPS)) begin
      read_value = {24'd0, status_ffe_q[axi_araddr[5:2]]};
    end
  end

  rxd_clock_gate u_gate_read (
    .clk         (cfg_clk),
    .enable      (read_fire | rf_reset),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (rf_reset) begin
      rdata_q <= 32'd0;
    end else begin
      rdata_q <= read_value;
    end
  end

  // ---------------------------------------------------------------------------
  // Outputs
  // ---------------------------------------------------------------------------

  assign ctrl          = ctrl_q;
  assign shift         = shift_q;
  assign step_ffe      = step_ffe_q;
  assign step_dfe      = step_dfe_q;
  assign thr0          = {4'd0, th_mid_q, 4'd0, th_lo_q};
  assign thr1          = {6'd0, dl_q, 4'd0, th_hi_q};
  assign dfe_tap       = dfe_tap_q;
  assign event_flag    = event_flag_q;
  assign event_address = event_address_q;
  assign event_data    = event_data_q;
  assign event_strobe  = event_strobe_q;

endmodule

// ============================================================================
// rxd_reset_tb.sv : four-state power-up bench of rxd_top
// ============================================================================

module rxd_reset_tb;

  import rxd_pkg::*;

  localparam real PERIOD_NS      = 1.0;
  localparam int  SHOWN          = 10;
  localparam int  WORDS          = 48;
  localparam int  CYCLE_LIMIT    = 4000;

  // Both resets are low from time 0, so the first edge samples them low
  // (G = 0). The datapath registers take their reset at edge G + 5, and
  // the outputs are judged from the cycle after edge 8 on.
  localparam int  RESET_ACTED    = 8;
  localparam int  FIRST_RELEASE  = 24;
  localparam int  SECOND_RELEASE = 64;

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic                  core_clk;
  logic                  core_rst_n;
  logic                  cfg_rst_n;
  logic                  cfg_phase;
  logic [447:0]          adc_data;
  logic                  adc_valid;
  logic [127:0]          sym_data;
  logic                  sym_valid;
  logic [11:0]           axi_awaddr;
  logic                  axi_awvalid;
  logic                  axi_awready;
  logic [31:0]           axi_wdata;
  logic [3:0]            axi_wstrb;
  logic                  axi_wvalid;
  logic                  axi_wready;
  logic [1:0]            axi_bresp;
  logic                  axi_bvalid;
  logic                  axi_bready;
  logic [11:0]           axi_araddr;
  logic                  axi_arvalid;
  logic                  axi_arready;
  logic [31:0]           axi_rdata;
  logic [1:0]            axi_rresp;
  logic                  axi_rvalid;
  logic                  axi_rready;
  logic [SCAN_PORTS-1:0] scan_out;

  rxd_top dut (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .cfg_rst_n   (cfg_rst_n),
    .cfg_phase   (cfg_phase),
    .adc_data    (adc_data),
    .adc_valid   (adc_valid),
    .sym_data    (sym_data),
    .sym_valid   (sym_valid),
    .axi_awaddr  (axi_awaddr),
    .axi_awvalid (axi_awvalid),
    .axi_awready (axi_awready),
    .axi_wdata   (axi_wdata),
    .axi_wstrb   (axi_wstrb),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (axi_wready),
    .axi_bresp   (axi_bresp),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (axi_bready),
    .axi_araddr  (axi_araddr),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready),
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .scan_in     ('0),
    .scan_out    (scan_out)
  );

  // ==========================================================================
  // Clock and cycle count
  // ==========================================================================

  int cycle;

  initial begin
    core_clk = 1'b0;
    cycle    = 0;
    forever begin
      #(PERIOD_NS / 2.0);
      core_clk = 1'b1;
      #(PERIOD_NS / 2.0);
      core_clk = 1'b0;
      cycle++;
    end
  end

  // Inputs change at the falling edge and outputs are judged a quarter
  // period later, before the next rising edge.
  task automatic next_sample();
    @(negedge core_clk);
    #(PERIOD_NS / 4.0);
  endtask

  // ==========================================================================
  // Output monitor
  // ==========================================================================

  int unknowns;
  int symbols_out;
  bit first_word_seen;

  task automatic report_unknown(input string name, input logic [127:0] value);
    unknowns++;
    if (unknowns <= SHOWN) begin
      $display("UNKNOWN cycle %0d %s = %h", cycle, name, value);
    end
  endtask

  initial begin : monitor
    forever begin
      next_sample();
      if (cycle == RESET_ACTED + 1) begin
        check_registers("after reset");
      end
      if (cycle > RESET_ACTED) begin
        if ($isunknown(cfg_phase))   report_unknown("cfg_phase", 128'(cfg_phase));
        if ($isunknown(sym_valid))   report_unknown("sym_valid", 128'(sym_valid));
        if ($isunknown(axi_awready)) report_unknown("axi_awready", 128'(axi_awready));
        if ($isunknown(axi_wready))  report_unknown("axi_wready", 128'(axi_wready));
        if ($isunknown(axi_bvalid))  report_unknown("axi_bvalid", 128'(axi_bvalid));
        if ($isunknown(axi_arready)) report_unknown("axi_arready", 128'(axi_arready));
        if ($isunknown(axi_rvalid))  report_unknown("axi_rvalid", 128'(axi_rvalid));
        if (axi_bvalid === 1'b1 && $isunknown(axi_bresp)) begin
          report_unknown("axi_bresp", 128'(axi_bresp));
        end
        if (axi_rvalid === 1'b1 && $isunknown(axi_rresp)) begin
          report_unknown("axi_rresp", 128'(axi_rresp));
        end
        if (axi_rvalid === 1'b1 && $isunknown(axi_rdata)) begin
          report_unknown("axi_rdata", 128'(axi_rdata));
        end
        if (sym_valid === 1'b1) begin
          first_word_seen = 1'b1;
          symbols_out++;
        end
        if (first_word_seen && $isunknown(sym_data)) begin
          report_unknown("sym_data", sym_data);
        end
      end
    end
  end

  // ==========================================================================
  // Gated registers with a reset value
  // ==========================================================================

  // The lines of check_registers are written for each view from the list
  // in tb/reset/reset_registers.txt. The RTL view counts the unknown bits
  // of each register, the netlist view the unknown outputs of the flops
  // that hold them.
  int unknown_registers;

  task automatic report_register(input string name, input int unknown, input int bits);
    if (unknown != 0) begin
      unknown_registers++;
      $display("UNKNOWN cycle %0d register %s, %0d of %0d bits", cycle, name, unknown, bits);
    end
  endtask

  task automatic check_registers(input string when);
    int counted;
    int unknown_bits;
    counted = unknown_registers;
`include "reset_registers.svh"
    $display("gated registers %s: %0d unknown", when, unknown_registers - counted);
  endtask

  // ==========================================================================
  // AXI4-Lite master
  // ==========================================================================

  // The slave moves only at cfg_clk edges, which end the core_clk cycles
  // with cfg_phase high, so the master judges a handshake at those alone.
  // The ready inputs are high only while a response is awaited, so that a
  // response register without its reset stays unknown.
  function automatic bit cfg_edge_next();
    return cfg_phase === 1'b1;
  endfunction

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data);
    @(negedge core_clk);
    axi_araddr  = address;
    axi_arvalid = 1'b1;
    do begin
      next_sample();
    end while (!(cfg_edge_next() && axi_arready === 1'b1));
    @(negedge core_clk);
    axi_arvalid = 1'b0;
    axi_rready  = 1'b1;
    do begin
      next_sample();
    end while (!(cfg_edge_next() && axi_rvalid === 1'b1));
    data = axi_rdata;
    @(negedge core_clk);
    axi_rready = 1'b0;
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data);
    @(negedge core_clk);
    axi_awaddr  = address;
    axi_wdata   = data;
    axi_wstrb   = 4'hF;
    axi_awvalid = 1'b1;
    axi_wvalid  = 1'b1;
    do begin
      next_sample();
    end while (!(cfg_edge_next() && axi_awready === 1'b1 && axi_wready === 1'b1));
    @(negedge core_clk);
    axi_awvalid = 1'b0;
    axi_wvalid  = 1'b0;
    axi_bready  = 1'b1;
    do begin
      next_sample();
    end while (!(cfg_edge_next() && axi_bvalid === 1'b1));
    @(negedge core_clk);
    axi_bready = 1'b0;
  endtask

  // ==========================================================================
  // Power-up sequence
  // ==========================================================================

  string label;

  task automatic finish_run(input bit passed, input string reason);
    $display("FIGURE reset_unknowns_%s %0d", label, unknowns);
    $display("%0d words of symbols out", symbols_out);
    if (passed) begin
      $display("RESET PASS");
    end else begin
      $display("ERROR: %s", reason);
      $display("RESET FAIL");
      $error("four-state power-up check failed");
    end
    $finish;
  endtask

  initial begin : watchdog
    #(PERIOD_NS * CYCLE_LIMIT);
    finish_run(1'b0, $sformatf("no verdict after %0d cycles", CYCLE_LIMIT));
  end

  initial begin : power_up
    string       order;
    string       view;
    string       reading;
    logic [31:0] status;
    int          polls;
    int          words;

    core_rst_n  = 1'b0;
    cfg_rst_n   = 1'b0;
    adc_valid   = 1'b0;
    adc_data    = '0;
    axi_awaddr  = '0;
    axi_awvalid = 1'b0;
    axi_wdata   = '0;
    axi_wstrb   = '0;
    axi_wvalid  = 1'b0;
    axi_bready  = 1'b0;
    axi_araddr  = '0;
    axi_arvalid = 1'b0;
    axi_rready  = 1'b0;
    unknowns          = 0;
    unknown_registers = 0;
    symbols_out       = 0;

    if (!$value$plusargs("view=%s", view)) begin
      view = "design";
    end
    if (!$value$plusargs("order=%s", order)) begin
      order = "none";
    end
    if (!$value$plusargs("reading=%s", reading)) begin
      reading = "unnamed";
    end
    label = {view, "_", order, "_", reading};
    if (order != "core_first" && order != "cfg_first") begin
      finish_run(1'b0, "give +order=core_first or +order=cfg_first");
    end
    $display("power-up with the %s reset released first", order == "core_first" ? "core" : "cfg");

    // resets released in the chosen order
    wait (cycle == FIRST_RELEASE);
    @(negedge core_clk);
    if (order == "core_first") begin
      core_rst_n = 1'b1;
    end else begin
      cfg_rst_n = 1'b1;
    end
    wait (cycle == SECOND_RELEASE);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    cfg_rst_n  = 1'b1;

    // STATUS until the datapath is ready
    polls = 0;
    do begin
      axi_read(ADDR_STATUS, status);
      polls++;
    end while (status[0] !== 1'b1 && polls < 100);
    if (status[0] !== 1'b1) begin
      finish_run(1'b0, $sformatf("STATUS reads %h after %0d polls", status, polls));
    end
    $display("datapath ready by cycle %0d", cycle);

    // one write with its response
    axi_write(ADDR_CTRL, 32'h0000_0008);

    check_registers("before the first word");

    // words with a gap in every four
    words = 0;
    for (int slot = 0; words < WORDS; slot++) begin
      @(negedge core_clk);
      adc_valid = (slot % 4) != 3;
      for (int part = 0; part < 14; part++) begin
        adc_data[32*part +: 32] = $urandom;
      end
      if (adc_valid) begin
        words++;
      end
    end
    @(negedge core_clk);
    adc_valid = 1'b0;
    repeat (40) begin
      @(negedge core_clk);
    end

    if (unknown_registers != 0) begin
      finish_run(1'b0, $sformatf("%0d gated registers unknown", unknown_registers));
    end else if (unknowns != 0) begin
      finish_run(1'b0, $sformatf("%0d unknown output values after reset", unknowns));
    end else if (symbols_out != WORDS) begin
      finish_run(1'b0, $sformatf("%0d words in, %0d out", WORDS, symbols_out));
    end else begin
      finish_run(1'b1, "");
    end
  end

endmodule

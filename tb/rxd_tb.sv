// ============================================================================
// rxd_tb.sv : vector player for rxd_top
// ============================================================================

module rxd_tb;

  import rxd_pkg::*;

  // ==========================================================================
  // Vector layout
  // ==========================================================================

  localparam int IN_BITS   = 516;
  localparam int OUT_BITS  = 172;
  localparam int MAX_LINES = 1 << 17;
  localparam int SHOWN     = 10;
  localparam int SLACK     = 64;

  // Every memory word has four spare bits above the line, set before the
  // load. A line that was read clears them, so a missing or short file is
  // caught even where the simulator has only two states.
  localparam int MARK_BITS = 4;

  // expected tile clock gates, one bit each
  localparam int GATE_BITS         = 3;
  localparam int STAGES_CLOSED_BIT = 0;
  localparam int TILE_CLOSED_BIT   = 1;
  localparam int ALL_OPEN_BIT      = 2;

  localparam int FIELDS         = 11;
  localparam int SYM_DATA_FIELD = 2;
  localparam int HANDSHAKE_MASK_BIT = 40;

  // output fields from cfg_phase down to axi_rvalid
  localparam int FIELD_LSB   [FIELDS] = '{170, 169,  41, 40, 39, 37, 36, 35,  3, 1, 0};
  localparam int FIELD_WIDTH [FIELDS] = '{  1,   1, 128,  1,  1,  2,  1,  1, 32, 2, 1};

  function automatic string field_name(int index);
    case (index)
      0:       return "cfg_phase";
      1:       return "sym_valid";
      2:       return "sym_data";
      3:       return "axi_awready";
      4:       return "axi_wready";
      5:       return "axi_bresp";
      6:       return "axi_bvalid";
      7:       return "axi_arready";
      8:       return "axi_rdata";
      9:       return "axi_rresp";
      default: return "axi_rvalid";
    endcase
  endfunction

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
  logic                  scan_en;
  logic                  test_mode;
  logic [SCAN_PORTS-1:0] scan_in;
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
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // scan held off
  assign scan_en   = 1'b0;
  assign test_mode = 1'b0;
  assign scan_in   = '0;

  // ==========================================================================
  // Clock
  // ==========================================================================

  // Read where it is used, since the initial blocks start in any order.
  function automatic real half_period_ns();
    real period_ns;
    period_ns = 1.0;
    void'($value$plusargs("period_ns=%f", period_ns));
    return period_ns / 2.0;
  endfunction

  initial begin
    real half_period;
    half_period = half_period_ns();
    core_clk = 1'b0;
    forever begin
      #(half_period);
      core_clk = ~core_clk;
    end
  end

  // ==========================================================================
  // Vectors
  // ==========================================================================

  logic [31:0]                    count_lines [1];
  logic [IN_BITS+MARK_BITS-1:0]   in_lines    [MAX_LINES];
  logic [OUT_BITS+MARK_BITS-1:0]  out_lines   [MAX_LINES];
  logic [OUT_BITS+MARK_BITS-1:0]  mask_lines  [MAX_LINES];
  logic [GATE_BITS+MARK_BITS-1:0] gate_lines  [MAX_LINES];

  string test_name;
  int    cycles;
  bit    load_failed;

  task automatic apply(input int line);
    {core_rst_n, cfg_rst_n, adc_valid, adc_data,
     axi_awaddr, axi_awvalid, axi_wdata, axi_wstrb, axi_wvalid, axi_bready,
     axi_araddr, axi_arvalid, axi_rready} = in_lines[line][IN_BITS-1:0];
  endtask

  task automatic load_vectors();
    string folder;
    int    first_in;
    int    first_out;
    int    first_mask;
    int    first_gates;
    bit    long_in;
    bit    long_out;
    bit    long_mask;
    bit    long_gates;

    folder = {"tests/cases/", test_name, "/"};
    count_lines[0] = '1;
    for (int line = 0; line < MAX_LINES; line++) begin
      in_lines[line]   = {{MARK_BITS{1'b1}}, {IN_BITS{1'b0}}};
      out_lines[line]  = {{MARK_BITS{1'b1}}, {OUT_BITS{1'b0}}};
      mask_lines[line] = {{MARK_BITS{1'b1}}, {OUT_BITS{1'b0}}};
      gate_lines[line] = {{MARK_BITS{1'b1}}, {GATE_BITS{1'b0}}};
    end

    $readmemh({folder, "count.hex"}, count_lines);
    if ($isunknown(count_lines[0]) || count_lines[0] == '1 || count_lines[0] == 0) begin
      $display("ERROR: %scount.hex is missing or holds no cycle count", folder);
      load_failed = 1'b1;
      return;
    end
    if (count_lines[0] > MAX_LINES) begin
      $display("ERROR: %0d cycles in %scount.hex, the bench holds at most %0d",
               count_lines[0], folder, MAX_LINES);
      load_failed = 1'b1;
      return;
    end
    cycles = int'(count_lines[0]);

    $readmemh({folder, "in.hex"}, in_lines);
    $readmemh({folder, "out.hex"}, out_lines);
    $readmemh({folder, "mask.hex"}, mask_lines);
    $readmemh({folder, "gates.hex"}, gate_lines);

    // marks of every line that should have been read
    first_in    = -1;
    first_out   = -1;
    first_mask  = -1;
    first_gates = -1;
    for (int line = cycles - 1; line >= 0; line--) begin
      if (in_lines[line][IN_BITS +: MARK_BITS] !== '0) begin
        first_in = line;
      end
      if (out_lines[line][OUT_BITS +: MARK_BITS] !== '0) begin
        first_out = line;
      end
      if (mask_lines[line][OUT_BITS +: MARK_BITS] !== '0) begin
        first_mask = line;
      end
      if (gate_lines[line][GATE_BITS +: MARK_BITS] !== '0) begin
        first_gates = line;
      end
    end
    if (first_in >= 0 || first_out >= 0 || first_mask >= 0 || first_gates >= 0) begin
      if (first_in >= 0) begin
        $display("ERROR: %sin.hex has no line %0d of %0d", folder, first_in, cycles);
      end
      if (first_out >= 0) begin
        $display("ERROR: %sout.hex has no line %0d of %0d", folder, first_out, cycles);
      end
      if (first_mask >= 0) begin
        $display("ERROR: %smask.hex has no line %0d of %0d", folder, first_mask, cycles);
      end
      if (first_gates >= 0) begin
        $display("ERROR: %sgates.hex has no line %0d of %0d", folder, first_gates, cycles);
      end
      load_failed = 1'b1;
      return;
    end

    // no line past the count
    if (cycles < MAX_LINES) begin
      long_in    = in_lines[cycles][IN_BITS +: MARK_BITS] !== '1;
      long_out   = out_lines[cycles][OUT_BITS +: MARK_BITS] !== '1;
      long_mask  = mask_lines[cycles][OUT_BITS +: MARK_BITS] !== '1;
      long_gates = gate_lines[cycles][GATE_BITS +: MARK_BITS] !== '1;
      if (long_in || long_out || long_mask || long_gates) begin
        $display("ERROR: %s holds more lines than the %0d cycles of count.hex", folder, cycles);
        load_failed = 1'b1;
      end
    end
  endtask

  // ==========================================================================
  // Player
  // ==========================================================================

  int mismatches;
  int bad_cycles;
  int first_adc;
  int first_sym;
  int last_sym;
  int sym_cycles;
  bit finished;

  // The simulator may finish the time step after $finish, so the verdict
  // is printed once and the player stops by itself.
  task automatic finish_run(input bit passed);
    if (!finished) begin
      finished = 1'b1;
      if (passed) begin
        $display("BENCH PASS");
      end else begin
        $display("BENCH FAIL");
      end
      $finish;
    end
  endtask

  task automatic check_line(input int line);
    logic [OUT_BITS-1:0] actual;
    logic [OUT_BITS-1:0] expected;
    logic [OUT_BITS-1:0] mask;
    logic [OUT_BITS-1:0] difference;
    logic [OUT_BITS-1:0] ones;
    logic [OUT_BITS-1:0] field_actual;
    logic [OUT_BITS-1:0] field_expected;
    logic [OUT_BITS-1:0] field_mask;
    logic [OUT_BITS-1:0] field_difference;
    bit                  line_bad;
    int                  symbol;

    actual = {1'b0, cfg_phase, sym_valid, sym_data,
              axi_awready, axi_wready, axi_bresp, axi_bvalid,
              axi_arready, axi_rdata, axi_rresp, axi_rvalid};
    expected   = out_lines[line][OUT_BITS-1:0];
    mask       = mask_lines[line][OUT_BITS-1:0];
    difference = (actual ^ expected) & mask;

    // An unknown output bit under the mask leaves an unknown difference,
    // which counts as a mismatch.
    if (difference !== '0) begin
      line_bad = 1'b0;
      for (int field = 0; field < FIELDS; field++) begin
        ones             = ({{(OUT_BITS-1){1'b0}}, 1'b1} << FIELD_WIDTH[field]) - 1'b1;
        field_actual     = (actual >> FIELD_LSB[field]) & ones;
        field_expected   = (expected >> FIELD_LSB[field]) & ones;
        field_mask       = (mask >> FIELD_LSB[field]) & ones;
        field_difference = (difference >> FIELD_LSB[field]) & ones;
        if (field_difference !== '0) begin
          line_bad = 1'b1;
          mismatches++;
          if (mismatches <= SHOWN) begin
            if (field_mask == ones) begin
              $display("MISMATCH cycle %0d %s expected %0h actual %0h",
                       line, field_name(field), field_expected, field_actual);
            end else begin
              $display("MISMATCH cycle %0d %s expected %0h actual %0h mask %0h",
                       line, field_name(field), field_expected, field_actual, field_mask);
            end
            if (field == SYM_DATA_FIELD) begin
              symbol = 0;
              while (symbol < 64 && field_difference[2*symbol +: 2] === 2'b00) begin
                symbol++;
              end
              $display("         first differing symbol %0d", symbol);
            end
          end
        end
      end
      if (line_bad) begin
        bad_cycles++;
      end
    end
  endtask

  // The AXI4-Lite handshake outputs may change only at an edge after which
  // cfg_phase is low. The constraints time the paths to them over two
  // core_clk cycles on that ground.
  logic [4:0] handshake_last;
  bit         handshake_known;

  task automatic check_handshake_timing(input int line);
    logic [4:0] handshake;
    bit         known;
    handshake = {axi_awready, axi_wready, axi_bvalid, axi_arready, axi_rvalid};
    known     = mask_lines[line][HANDSHAKE_MASK_BIT] === 1'b1 && !$isunknown(handshake)
                && cfg_phase !== 1'bx;
    if (known && handshake_known && handshake !== handshake_last && cfg_phase === 1'b1) begin
      mismatches++;
      bad_cycles++;
      if (mismatches <= SHOWN) begin
        $display("MISMATCH cycle %0d handshake outputs changed at an edge followed by cfg_phase high",
                 line);
      end
    end
    handshake_last  = handshake;
    handshake_known = known;
  endtask

  // ==========================================================================
  // Tile clock gates
  // ==========================================================================

  // Built with GATE_CHECK and tb/cells/icg_count_model.sv, the bench also
  // checks the tiles' clock gates (make check-gates). The counting model
  // reports gate edges from inside the design, which sign-off's bench may
  // not see, so sign-off builds the bench without it and judges the ports.
`ifdef GATE_CHECK

  // The gate models count the edges that each class of tile gate passed
  // since the last check, which is the one rising edge before this line.
  bit gates_needed [gate_activity::CLASSES];

  task automatic find_needed_gates();
    logic [GATE_BITS-1:0] expected;
    for (int line = 0; line < cycles; line++) begin
      expected = gate_lines[line][GATE_BITS-1:0];
      if (expected[STAGES_CLOSED_BIT] || expected[ALL_OPEN_BIT]) begin
        gates_needed[gate_activity::STAGE] = 1'b1;
      end
      if (expected[TILE_CLOSED_BIT] || expected[ALL_OPEN_BIT]) begin
        gates_needed[gate_activity::ENTRY]  = 1'b1;
        gates_needed[gate_activity::CONFIG] = 1'b1;
      end
    end
  endtask

  // Every model has counted itself by the first check. A run without any
  // tile gate, or one that expects a class of gate of which none was found,
  // can't check them, and fails.
  task automatic check_gate_instances();
    int unsigned tile_gates;
    tile_gates = 0;
    for (int gate_class = 0; gate_class < gate_activity::CLASSES; gate_class++) begin
      tile_gates += gate_activity::instances[gate_class];
    end
    $display("tile clock gates: %0d stage, %0d entry, %0d config, %0d free",
             gate_activity::instances[gate_activity::STAGE], gate_activity::instances[gate_activity::ENTRY],
             gate_activity::instances[gate_activity::CONFIG], gate_activity::instances[gate_activity::FREE]);
    if (tile_gates == 0) begin
      $display("ERROR: no tile clock gate was counted");
      mismatches++;
    end
    for (int gate_class = 0; gate_class < gate_activity::CLASSES; gate_class++) begin
      if (gates_needed[gate_class] && gate_activity::instances[gate_class] == 0) begin
        $display("ERROR: the run expects tile %s gates, but no gate model of that class was found",
                 gate_activity::class_name(gate_class));
        mismatches++;
      end
    end
  endtask

  task automatic gate_mismatch(input int line, input string text);
    mismatches++;
    if (mismatches <= SHOWN) begin
      $display("MISMATCH cycle %0d %s", line, text);
    end
  endtask

  task automatic check_gates(input int line);
    logic [GATE_BITS-1:0] expected;
    int unsigned          edges;
    int unsigned          instances;
    bit                   line_bad;

    expected = gate_lines[line][GATE_BITS-1:0];
    line_bad = 1'b0;
    if (expected[STAGES_CLOSED_BIT] && gate_activity::edges[gate_activity::STAGE] != 0) begin
      gate_mismatch(line, $sformatf("tile stage gates passed %0d edges, expected none",
                                    gate_activity::edges[gate_activity::STAGE]));
      line_bad = 1'b1;
    end
    if (expected[TILE_CLOSED_BIT]) begin
      for (int gate_class = gate_activity::ENTRY; gate_class <= gate_activity::CONFIG; gate_class++) begin
        edges = gate_activity::edges[gate_class];
        if (edges != 0) begin
          gate_mismatch(line, $sformatf("tile %s gates passed %0d edges, expected none",
                                        gate_activity::class_name(gate_class), edges));
          line_bad = 1'b1;
        end
      end
    end
    if (expected[ALL_OPEN_BIT]) begin
      for (int gate_class = 0; gate_class < gate_activity::CLASSES; gate_class++) begin
        edges     = gate_activity::edges[gate_class];
        instances = gate_activity::instances[gate_class];
        if (edges != instances) begin
          gate_mismatch(line, $sformatf("tile %s gates passed %0d edges, expected one from each of %0d",
                                        gate_activity::class_name(gate_class), edges, instances));
          line_bad = 1'b1;
        end
      end
    end
    if (line_bad) begin
      bad_cycles++;
    end
    gate_activity::clear_edges();
  endtask

`endif

  task automatic measure_line(input int line);
    if (first_adc < 0 && in_lines[line][IN_BITS-3] === 1'b1) begin
      first_adc = line;
    end
    if (sym_valid === 1'b1) begin
      if (first_sym < 0) begin
        first_sym = line;
      end
      last_sym = line;
      sym_cycles++;
    end
  endtask

  task automatic report_figures();
    real words_per_cycle;
    if (sym_cycles == 0 || first_adc < 0) begin
      $display("no word went in and came out, so no figures");
      return;
    end
    words_per_cycle = real'(sym_cycles) / real'(last_sym - first_sym + 1);
    $display("FIGURE words_per_cycle %0.4f", words_per_cycle);
    $display("FIGURE latency_cycles %0d", first_sym - first_adc);
  endtask

  task automatic play(output bit passed);
    real half_period;
    passed      = 1'b0;
    half_period = half_period_ns();

    if (!$value$plusargs("test=%s", test_name)) begin
      $display("ERROR: no +test=NAME given");
      return;
    end

    load_vectors();
    if (load_failed) begin
      return;
    end
    $display("run %s: %0d cycles", test_name, cycles);

`ifdef GATE_CHECK
    find_needed_gates();
`endif

    // line 0 stands from time 0, so the edge before cycle 0 sees it too
    apply(0);

    // The limit falls between clock events, clear of the player's own.
    fork
      begin : watchdog
        #(half_period * (2.0 * (cycles + SLACK) + 0.25));
        $display("ERROR: watchdog, no verdict after %0d cycles", cycles + SLACK);
        finish_run(1'b0);
      end
    join_none

    // drive at the falling edge, compare just before the next rising edge
    for (int line = 0; line < cycles && !finished; line++) begin
      @(negedge core_clk);
      apply(line);
      #(half_period / 2.0);
`ifdef GATE_CHECK
      if (line == 0) begin
        check_gate_instances();
      end
`endif
      check_line(line);
      check_handshake_timing(line);
`ifdef GATE_CHECK
      check_gates(line);
`endif
      measure_line(line);
    end
    if (finished) begin
      return;
    end

    report_figures();
    if (mismatches != 0) begin
      $display("ERROR: %0d mismatches in %0d of %0d cycles", mismatches, bad_cycles, cycles);
      return;
    end
    $display("all masked outputs matched over %0d cycles", cycles);
    passed = 1'b1;
  endtask

  initial begin : player
    bit passed;
    mismatches  = 0;
    bad_cycles  = 0;
    first_adc   = -1;
    first_sym   = -1;
    last_sym    = -1;
    sym_cycles  = 0;
    cycles      = 0;
    finished    = 1'b0;
    load_failed = 1'b0;
    play(passed);
    finish_run(passed);
  end

endmodule

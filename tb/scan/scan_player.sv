// ============================================================================
// scan_player.sv : shift pattern driver and scan_out checker
// ============================================================================

module scan_player #(
  parameter int    CHAINS = 1,
  parameter string LEVEL  = "block"
) (
  output logic              core_clk,
  output logic              scan_en,
  output logic              test_mode,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  localparam real PERIOD_NS = 10.0;
  localparam int  SHOWN     = 10;

  // Each chain is compared over at least this many cycles after it is full.
  localparam int  COMPARED  = 64;

  // ==========================================================================
  // Expected chains
  // ==========================================================================

  // bit 16 set where scan_out is the inverse of scan_in, bits 15:0 the length
  logic [31:0] chain_words [CHAINS];
  int          length      [CHAINS];
  bit          inverted    [CHAINS];
  int          longest;
  bit          load_failed;

  task automatic load_chains();
    string path;
    if (!$value$plusargs("chains=%s", path)) begin
      $display("ERROR: no +chains=FILE given");
      load_failed = 1'b1;
      return;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      chain_words[chain] = '1;
    end
    $readmemh(path, chain_words);
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ($isunknown(chain_words[chain]) || chain_words[chain] == '1
          || chain_words[chain][15:0] == 0) begin
        $display("ERROR: %s has no length for chain %0d of %0d", path, chain, CHAINS);
        load_failed = 1'b1;
        return;
      end
      length[chain]   = int'(chain_words[chain][15:0]);
      inverted[chain] = chain_words[chain][16];
      if (length[chain] > longest) begin
        longest = length[chain];
      end
    end
  endtask

  // ==========================================================================
  // Pattern
  // ==========================================================================

  // A hashed bit of chain and cycle, so that no two chains carry the same
  // stream and a chain one flop long or short is seen at once.
  function automatic logic pattern_bit(int chain, int cycle);
    logic [31:0] value;
    value = 32'(chain) * 32'h9E37_79B9 ^ 32'(cycle) * 32'h85EB_CA6B;
    value = value ^ (value >> 15);
    value = value * 32'h2C1B_3C6D;
    value = value ^ (value >> 12);
    value = value * 32'h297A_2D39;
    value = value ^ (value >> 15);
    return value[0];
  endfunction

  // ==========================================================================
  // Shift
  // ==========================================================================

  int mismatches;
  int compared;
  bit chain_bad [CHAINS];

  initial begin
    core_clk  = 1'b0;
    scan_en   = 1'b1;
    test_mode = 1'b1;
    scan_in   = '0;
  end

  task automatic check_cycle(input int cycle);
    logic expected;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (cycle < length[chain]) begin
        continue;
      end
      expected = pattern_bit(chain, cycle - length[chain]) ^ inverted[chain];
      compared++;
      if (scan_out[chain] !== expected) begin
        mismatches++;
        if (!chain_bad[chain] && mismatches <= SHOWN) begin
          $display("MISMATCH cycle %0d scan_out[%0d] expected %b actual %b (chain of %0d)",
                   cycle, chain, expected, scan_out[chain], length[chain]);
        end
        chain_bad[chain] = 1'b1;
      end
    end
  endtask

  initial begin : player
    int cycles;
    int clean;

    load_chains();
    if (load_failed) begin
      $display("SCAN FAIL");
      $error("scan chain expectations could not be read");
      $finish;
    end
    cycles = longest + COMPARED;
    $display("%s: shift %0d chains for %0d cycles at %0.1f ns, longest chain %0d",
             LEVEL, CHAINS, cycles, PERIOD_NS, longest);

    // drive after the falling edge, compare just before the rising edge
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = pattern_bit(chain, cycle);
      end
      #(PERIOD_NS * 0.4);
      check_cycle(cycle);
      #(PERIOD_NS * 0.1);
      core_clk = 1'b1;
      #(PERIOD_NS * 0.5);
      core_clk = 1'b0;
    end

    clean = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!chain_bad[chain]) begin
        clean++;
      end
    end
    $display("FIGURE scan_chains_passed_%s %0d", LEVEL, clean);
    $display("FIGURE scan_chains_failed_%s %0d", LEVEL, CHAINS - clean);
    $display("%0d scan_out bits compared", compared);
    if (mismatches != 0 || clean != CHAINS) begin
      $display("ERROR: %0d of %0d chains failed, %0d mismatches", CHAINS - clean, CHAINS,
               mismatches);
      $display("SCAN FAIL");
      $error("scan shift failed");
    end else begin
      $display("SCAN PASS");
    end
    $finish;
  end

endmodule

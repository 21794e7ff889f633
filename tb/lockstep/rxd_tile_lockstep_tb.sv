// ============================================================================
// rxd_tile_lockstep_tb.sv : rxd_tile against release 1.0, cycle by cycle
// ============================================================================

module rxd_tile_lockstep_tb;

  import rxd_pkg::*;

  localparam int SAMPLE_WIDTH  = SAMPLE_BITS * (FFE_TAPS + 3);
  localparam int FFE_TAP_WIDTH = 8 * FFE_TAPS;
  localparam int CORR_WIDTH    = 3 * FFE_TAPS;
  localparam int SHOWN         = 20;

  // cycles that the bus keeps select and data after a write enable
  localparam int BUS_HOLD      = 4;

  // ==========================================================================
  // Tiles
  // ==========================================================================

  logic                     core_clk;
  logic                     rst_in;
  logic                     gate_en_in;
  logic                     entry_en_in;
  logic [SAMPLE_WIDTH-1:0]  sample_in;
  logic                     mode_in;
  logic [15:0]              tail_state_in;
  logic [FFE_TAP_WIDTH-1:0] ffe_tap_in;
  logic [15:0]              dfe_tap_in;
  logic [7:0]               prefix_map_in;
  logic [1:0]               entry_state_in;
  logic                     cfg_we_in;
  logic [1:0]               cfg_sel_in;
  logic [31:0]              cfg_data_in;
  logic                     scan_en;
  logic                     test_mode;
  logic [TILE_CHAINS-1:0]   scan_in;

  logic [7:0]               new_tile_map;
  logic [7:0]               new_sym;
  logic [3:0]               new_dsum;
  logic [CORR_WIDTH-1:0]    new_ffe_corr;
  logic [5:0]               new_dfe_corr;
  logic [TILE_CHAINS-1:0]   new_scan_out;

  logic [7:0]               old_tile_map;
  logic [7:0]               old_sym;
  logic [3:0]               old_dsum;
  logic [CORR_WIDTH-1:0]    old_ffe_corr;
  logic [5:0]               old_dfe_corr;
  logic [TILE_CHAINS-1:0]   old_scan_out;

  rxd_tile u_new (
    .core_clk       (core_clk),
    .rst_in         (rst_in),
    .gate_en_in     (gate_en_in),
    .entry_en_in    (entry_en_in),
    .sample_in      (sample_in),
    .mode_in        (mode_in),
    .tail_state_in  (tail_state_in),
    .ffe_tap_in     (ffe_tap_in),
    .dfe_tap_in     (dfe_tap_in),
    .prefix_map_in  (prefix_map_in),
    .entry_state_in (entry_state_in),
    .cfg_we_in      (cfg_we_in),
    .cfg_sel_in     (cfg_sel_in),
    .cfg_data_in    (cfg_data_in),
    .tile_map_out   (new_tile_map),
    .sym_out        (new_sym),
    .dsum_out       (new_dsum),
    .ffe_corr_out   (new_ffe_corr),
    .dfe_corr_out   (new_dfe_corr),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (new_scan_out)
  );

  rxd_tile_old u_old (
    .core_clk       (core_clk),
    .rst_in         (rst_in),
    .gate_en_in     (gate_en_in),
    .entry_en_in    (entry_en_in),
    .sample_in      (sample_in),
    .mode_in        (mode_in),
    .tail_state_in  (tail_state_in),
    .ffe_tap_in     (ffe_tap_in),
    .dfe_tap_in     (dfe_tap_in),
    .prefix_map_in  (prefix_map_in),
    .entry_state_in (entry_state_in),
    .cfg_we_in      (cfg_we_in),
    .cfg_sel_in     (cfg_sel_in),
    .cfg_data_in    (cfg_data_in),
    .tile_map_out   (old_tile_map),
    .sym_out        (old_sym),
    .dsum_out       (old_dsum),
    .ffe_corr_out   (old_ffe_corr),
    .dfe_corr_out   (old_dfe_corr),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (old_scan_out)
  );

  // ==========================================================================
  // Clock
  // ==========================================================================

  initial begin
    core_clk = 1'b0;
    forever begin
      #0.5;
      core_clk = ~core_clk;
    end
  end

  // ==========================================================================
  // Comparison
  // ==========================================================================

  int mismatches;
  int word_mismatches;
  bit output_word;
  bit armed_for_gates = 1'b0;

  // A difference fails the run unless an edge 11 output holds the result of
  // a bubble, which that register loads only while the gates are open. The
  // word hold of release 1.0 then still holds older words than the ring,
  // and no register of rxd_top keeps a bubble's result, so those
  // differences are counted and shown but pass. tile_map_out is compared
  // in every cycle.
  task automatic compare_port(int cycle, string port, logic [63:0] new_value, logic [63:0] old_value,
                              bit every_cycle = 1'b0);
    if (new_value != old_value) begin
      mismatches++;
      word_mismatches += int'(output_word | every_cycle);
      if (mismatches <= SHOWN) begin
        string load;
        load = (output_word | every_cycle) ? "valid word" : "bubble";
        $display("MISMATCH cycle %0d port %s new %h old %h (%s)", cycle, port, new_value, old_value, load);
      end
    end
  endtask

  task automatic compare_outputs(int cycle);
    compare_port(cycle, "tile_map_out", 64'(new_tile_map), 64'(old_tile_map), 1'b1);
    compare_port(cycle, "sym_out",      64'(new_sym),      64'(old_sym));
    compare_port(cycle, "dsum_out",     64'(new_dsum),     64'(old_dsum));
    compare_port(cycle, "ffe_corr_out", 64'(new_ffe_corr), 64'(old_ffe_corr));
    compare_port(cycle, "dfe_corr_out", 64'(new_dfe_corr), 64'(old_dfe_corr));
    compare_port(cycle, "scan_out",     64'(new_scan_out), 64'(old_scan_out));
  endtask

  // ==========================================================================
  // Clock gates of the new tile
  // ==========================================================================

  // The gates added for power change no output, so their edges are checked
  // against what the ports allow. After a change of the taps, the mode or a
  // threshold, a reset or a stretch with the gates open, the copy gates
  // pass edges only until the first valid word after it has moved through
  // edge 5. The slot pointer steps only while words are in stages 6 to 8.
  // With the gates open every gate passes every edge, and one slot of the
  // word hold loads at each edge.
  int gate_errors;
  int gate_checks;

  task automatic gate_error(int cycle, string rule);
    gate_errors++;
    if (gate_errors <= SHOWN) begin
      $display("GATE cycle %0d: %s", cycle, rule);
    end
  endtask

  initial begin
    int   cycle;
    bit   pending;
    int   hold_off;
    int   settle;
    int   since_entry;
    int   since_reset;
    int   open_run;
    int   since_open;
    logic [FFE_TAP_WIDTH-1:0] last_ffe_tap;
    logic [15:0]              last_dfe_tap;
    logic                     last_mode;
    bit                       pre_ffe;
    int                       last_change;
    bit                       pre_dfe;
    logic [5:2]               pre_en;

    gate_errors = 0;
    gate_checks = 0;
    cycle       = 0;
    pending     = 1'b1;
    hold_off    = 0;
    settle      = 0;
    since_entry = 1000;
    since_reset = 1000;
    open_run    = 0;
    since_open  = 1000;
    last_ffe_tap = ffe_tap_in;
    last_dfe_tap = dfe_tap_in;
    last_mode    = mode_in;
    forever begin
      // port history, with the inputs that the coming edge takes
      @(negedge core_clk);
      #0.4;
      if (ffe_tap_in != last_ffe_tap || dfe_tap_in != last_dfe_tap || mode_in != last_mode
          || cfg_we_in || rst_in || !gate_en_in) begin
        pending  = 1'b1;
        hold_off = 8;
        settle   = 0;
      end else if (hold_off > 0) begin
        hold_off--;
      end else if (pending && entry_en_in) begin
        pending = 1'b0;
        settle  = 14;
      end else if (settle > 0) begin
        settle--;
      end
      last_ffe_tap = ffe_tap_in;
      last_dfe_tap = dfe_tap_in;
      last_mode    = mode_in;
      since_entry  = entry_en_in ? 0 : since_entry + 1;
      since_reset  = rst_in ? 0 : since_reset + 1;
      open_run     = gate_en_in ? 0 : open_run + 1;
      since_open   = gate_en_in ? since_open + 1 : 0;

      // gates at the edge
      @(posedge core_clk);
      #0.1;
      cycle++;
      if (armed_for_gates) begin
        gate_checks++;
        if (!pending && hold_off == 0 && settle == 0 && since_open > 16 && (|u_new.copy_clk)) begin
          gate_error(cycle, $sformatf("copy gates %b passed an edge with their inputs settled", u_new.copy_clk));
        end
        if (since_entry > 12 && since_reset > 4 && since_open > 4 && u_new.pointer_clk) begin
          gate_error(cycle, "the slot pointer stepped with no word in stages 6 to 8");
        end
        if ($countones(u_new.hold_clk) > 1) begin
          gate_error(cycle, "more than one slot of the word hold loaded");
        end
        if (open_run > 4 && since_reset > 4 && !((&u_new.copy_clk) && (&u_new.stage_clk) && u_new.pointer_clk
                                                 && u_new.control_clk && $countones(u_new.hold_clk) == 1)) begin
          gate_error(cycle, "a gate held an edge with the gates open");
        end
      end
    end
  end

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  typedef enum int {LOAD_FULL, LOAD_RANDOM, LOAD_BURSTS, LOAD_IDLE} load_t;

  function automatic logic [31:0] config_word(logic [1:0] select);
    int level;
    if ($urandom_range(0, 3) == 0) begin
      return $urandom;
    end
    level = $urandom_range(16, 255);
    case (select)
      CFG_SEL_THR0: return {4'd0, 12'($urandom_range(0, 15) - 8), 4'd0, 12'(-2 * level)};
      CFG_SEL_THR1: return {6'd0, 10'(level), 4'd0, 12'(2 * level)};
      default:      return $urandom;
    endcase
  endfunction

  // All random numbers are drawn in this one process, so that the seed
  // fixes the input sequence.
  initial begin
    int    seed;
    int    cycles;
    bit    armed;
    int    first_reset;

    load_t load;
    int    load_left;
    int    valid_percent;
    int    burst_left;
    int    gap_left;
    int    reset_left;
    int    gates_open_left;
    int    tap_run_left;
    int    bus_hold_left;
    int    setup_writes;
    bit    reset_start;
    bit    tap_change;
    bit    open_stretches;

    // valid pipeline as seen from the ports, edges 1 to 10
    bit        reset_seen;
    bit        gate_seen;
    bit        entry_seen;
    bit [10:2] valid_seen;

    logic [FFE_TAP_WIDTH-1:0] previous_ffe_tap;
    logic [15:0]              previous_dfe_tap;
    logic [FFE_TAP_WIDTH-1:0] next_ffe_tap;
    logic [15:0]              next_dfe_tap;
    int                       flip_bit;

    int compared;
    int valid_words;
    int tap_changes;
    int tap_changes_in_bubbles;
    int tap_changes_at_reset;
    int resets;
    int resets_with_gates_open;
    int gates_open_stretches;
    int config_writes;
    int mode_changes;

    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    cycles = 10000;
    void'($value$plusargs("cycles=%d", cycles));
    open_stretches = 1'b1;
    void'($value$plusargs("open_stretches=%d", open_stretches));
    void'($urandom(seed));

    // power-up state
    armed           = 1'b0;
    mismatches      = 0;
    word_mismatches = 0;
    output_word     = 1'b0;
    reset_seen      = 1'b0;
    gate_seen       = 1'b1;
    entry_seen      = 1'b0;
    valid_seen      = '0;
    load            = LOAD_FULL;
    load_left       = 0;
    valid_percent   = 100;
    burst_left      = 0;
    gap_left        = 0;
    reset_left      = 0;
    gates_open_left = 0;
    tap_run_left    = 0;
    bus_hold_left   = 0;
    setup_writes    = 3;

    compared               = 0;
    valid_words            = 0;
    tap_changes            = 0;
    tap_changes_in_bubbles = 0;
    tap_changes_at_reset   = 0;
    resets                 = 0;
    resets_with_gates_open = 0;
    gates_open_stretches   = 0;
    config_writes          = 0;
    mode_changes           = 0;

    rst_in         = 1'b0;
    gate_en_in     = 1'b1;
    entry_en_in    = 1'b0;
    mode_in        = 1'($urandom);
    ffe_tap_in     = FFE_TAP_WIDTH'({$urandom, $urandom, $urandom});
    dfe_tap_in     = 16'($urandom);
    cfg_we_in      = 1'b0;
    cfg_sel_in     = 2'($urandom);
    cfg_data_in    = $urandom;
    scan_en        = 1'b0;
    test_mode      = 1'b0;

    previous_ffe_tap = ffe_tap_in;
    previous_dfe_tap = dfe_tap_in;

    // The first reset comes within three cycles of power-up, after traffic
    // that the comparison skips.
    first_reset = $urandom_range(0, 2);

    for (int cycle = 0; cycle < cycles; cycle++) begin
      if (cycle > 0) begin
        @(negedge core_clk);
      end

      // outputs of the last edge
      if (armed) begin
        compare_outputs(cycle);
        compared++;
      end

      // reset pulses
      reset_start = 1'b0;
      if (reset_left > 0) begin
        reset_left--;
      end
      if (reset_left == 0 && (cycle == first_reset || cycle > first_reset && $urandom_range(0, 599) == 0)) begin
        reset_left  = $urandom_range(1, 4);
        reset_start = 1'b1;
      end
      rst_in = reset_left > 0;

      // gating enable, low for stretches
      if (gates_open_left > 0) begin
        gates_open_left--;
      end else if (open_stretches && $urandom_range(0, 399) == 0) begin
        gates_open_left = $urandom_range(1, 80);
        gates_open_stretches++;
      end
      gate_en_in = gates_open_left == 0;

      if (reset_start) begin
        resets++;
        if (!gate_en_in) begin
          resets_with_gates_open++;
        end
      end

      // load pattern
      if (load_left == 0) begin
        case ($urandom_range(0, 19))
          0, 1, 2, 3, 4, 5:       load = LOAD_FULL;
          6, 7, 8, 9, 10, 11:     load = LOAD_RANDOM;
          12, 13, 14, 15, 16:     load = LOAD_BURSTS;
          default:                load = LOAD_IDLE;
        endcase
        load_left     = load == LOAD_IDLE ? $urandom_range(13, 80) : $urandom_range(20, 400);
        valid_percent = $urandom_range(10, 95);
      end
      load_left--;

      case (load)
        LOAD_FULL: begin
          entry_en_in = 1'b1;
        end
        LOAD_RANDOM: begin
          entry_en_in = $urandom_range(0, 99) < valid_percent;
        end
        LOAD_BURSTS: begin
          if (burst_left == 0 && gap_left == 0) begin
            burst_left = $urandom_range(1, 24);
            gap_left   = $urandom_range(1, 16);
          end
          entry_en_in = burst_left > 0;
          if (burst_left > 0) begin
            burst_left--;
          end else begin
            gap_left--;
          end
        end
        default: begin
          entry_en_in = 1'b0;
        end
      endcase

      // word contents
      sample_in      = SAMPLE_WIDTH'({$urandom, $urandom, $urandom});
      tail_state_in  = 16'($urandom);
      prefix_map_in  = 8'($urandom);
      entry_state_in = 2'($urandom);
      scan_in        = TILE_CHAINS'($urandom);

      if ($urandom_range(0, 999) == 0) begin
        mode_in = ~mode_in;
        mode_changes++;
      end

      // Taps hold for long stretches. A change also comes in runs on
      // consecutive cycles, in bubbles and in the first cycle of a reset,
      // and sometimes returns to the value before it.
      if (tap_run_left == 0 && $urandom_range(0, 149) == 0) begin
        tap_run_left = $urandom_range(1, 5);
      end
      tap_change = tap_run_left > 0
                || (!entry_en_in && $urandom_range(0, 59) == 0)
                || (reset_start && $urandom_range(0, 1) == 0);
      if (tap_run_left > 0) begin
        tap_run_left--;
      end

      if (tap_change) begin
        next_ffe_tap = ffe_tap_in;
        next_dfe_tap = dfe_tap_in;
        case ($urandom_range(0, 5))
          0: next_ffe_tap = FFE_TAP_WIDTH'({$urandom, $urandom, $urandom});
          1: next_dfe_tap = 16'($urandom);
          2: begin
            next_ffe_tap = FFE_TAP_WIDTH'({$urandom, $urandom, $urandom});
            next_dfe_tap = 16'($urandom);
          end
          3: begin
            flip_bit = $urandom_range(0, FFE_TAP_WIDTH - 1);
            next_ffe_tap[flip_bit] = ~next_ffe_tap[flip_bit];
          end
          4: begin
            flip_bit = $urandom_range(0, 15);
            next_dfe_tap[flip_bit] = ~next_dfe_tap[flip_bit];
          end
          default: begin
            next_ffe_tap = previous_ffe_tap;
            next_dfe_tap = previous_dfe_tap;
          end
        endcase
        if (next_ffe_tap != ffe_tap_in || next_dfe_tap != dfe_tap_in) begin
          previous_ffe_tap = ffe_tap_in;
          previous_dfe_tap = dfe_tap_in;
          ffe_tap_in       = next_ffe_tap;
          dfe_tap_in       = next_dfe_tap;
          if (armed) begin
            tap_changes++;
            tap_changes_in_bubbles += int'(!entry_en_in);
            tap_changes_at_reset   += int'(reset_start);
          end
        end
      end

      // Configuration bus. Select and data stay for BUS_HOLD cycles after
      // the write enable and wander freely between writes. The first writes
      // after the power-up reset load all three classes. The tile drops a
      // write enable that arrives while its own reset copy is still high,
      // so these wait one more cycle after the reset.
      cfg_we_in = 1'b0;
      if (bus_hold_left > 0) begin
        bus_hold_left--;
      end else if (armed && !rst_in && !reset_seen && (setup_writes > 0 || $urandom_range(0, 199) == 0)) begin
        cfg_we_in     = 1'b1;
        cfg_sel_in    = setup_writes > 0 ? 2'(3 - setup_writes) : 2'($urandom);
        cfg_data_in   = config_word(cfg_sel_in);
        bus_hold_left = BUS_HOLD;
        setup_writes  = setup_writes > 0 ? setup_writes - 1 : 0;
        config_writes++;
      end else if ($urandom_range(0, 3) == 0) begin
        cfg_sel_in  = 2'($urandom);
        cfg_data_in = $urandom;
      end

      // Comparison starts with the outputs of the first edge that samples
      // a reset.
      if (rst_in) begin
        armed = 1'b1;
      end
      armed_for_gates = armed && !rst_in;

      // what the coming edge loads at edge 11
      if (valid_seen[10] || !gate_seen) begin
        output_word = valid_seen[10];
      end
      if (armed && valid_seen[10]) begin
        valid_words++;
      end
      if (reset_seen) begin
        valid_seen = '0;
        entry_seen = 1'b0;
      end else begin
        valid_seen = {valid_seen[9:2], entry_seen};
        entry_seen = entry_en_in;
      end
      reset_seen = rst_in;
      gate_seen  = gate_en_in;
    end

    // result
    $display("seed %0d: %0d cycles compared, %0d valid words out, %0d tap changes, %0d resets",
             seed, compared, valid_words, tap_changes, resets);
    $display("tap changes in bubbles %0d, at a reset %0d; resets with gates open %0d",
             tap_changes_in_bubbles, tap_changes_at_reset, resets_with_gates_open);
    $display("gates open stretches %0d, configuration writes %0d, mode changes %0d",
             gates_open_stretches, config_writes, mode_changes);
    $display("mismatches %0d, %0d of them on a valid word", mismatches, word_mismatches);
    $display("gate checks %0d, gate errors %0d", gate_checks, gate_errors);
    if (word_mismatches == 0 && gate_errors == 0 && compared > 0 && valid_words > 0 && gate_checks > 0) begin
      $display("LOCKSTEP PASS");
    end else begin
      $display("LOCKSTEP FAIL");
    end
    $finish;
  end

endmodule

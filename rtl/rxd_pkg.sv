// ============================================================================
// rxd_pkg.sv : Pianette-RXD sizes and constants
// ============================================================================

package rxd_pkg;

  // sizing
  localparam int FFE_TAPS      = 10;
  localparam int PRECURSORS    = 2;
  localparam int TILES         = 16;
  localparam int ROWS          = 8;
  localparam int TILE_SAMPLES  = 4;
  localparam int WORD_SAMPLES  = 64;
  localparam int SAMPLE_BITS   = 7;

  // scan chains
  localparam int TILE_CHAINS   = 10;
  localparam int TOP_CHAINS    = 24;
  localparam int SCAN_PORTS    = TILES * TILE_CHAINS + TOP_CHAINS;

  // word-indexed state
  localparam int TAIL_DELAY    = 15;   // L
  localparam int EPOCH_WORDS   = 16;   // N
  localparam int EPOCH_DEPTH   = 16;   // D

  // configuration and reset timing
  localparam int CFG_APPLY     = 8;    // a write applies to words captured at W + 8 on
  localparam int RELOAD_START  = 128;  // first word after core reset release at E + 128

  // register map
  localparam logic [11:0] ADDR_ID        = 12'h000;
  localparam logic [11:0] ADDR_CTRL      = 12'h004;
  localparam logic [11:0] ADDR_IIR       = 12'h008;
  localparam logic [11:0] ADDR_STEP      = 12'h00C;
  localparam logic [11:0] ADDR_THR0      = 12'h010;
  localparam logic [11:0] ADDR_THR1      = 12'h014;
  localparam logic [11:0] ADDR_STATUS    = 12'h018;
  localparam logic [11:0] ADDR_IIR_STATE = 12'h01C;
  localparam logic [11:0] ADDR_FFE_TAP   = 12'h040;
  localparam logic [11:0] ADDR_FFE_NOW   = 12'h080;
  localparam logic [11:0] ADDR_DFE_TAP   = 12'h0C0;
  localparam logic [11:0] ADDR_DFE_NOW   = 12'h0C4;
  localparam logic [11:0] ADDR_LA        = 12'h100;

  // tile configuration select
  localparam logic [1:0]  CFG_SEL_LA     = 2'd0;
  localparam logic [1:0]  CFG_SEL_THR0   = 2'd1;
  localparam logic [1:0]  CFG_SEL_THR1   = 2'd2;

endpackage

==============================================
Pianette-RXD receive equalizer: interface
==============================================

1. Ports of rxd_top
===================

Every port is synchronous to core_clk except the AXI4-Lite port, which is
synchronous to cfg_clk and therefore changes and is sampled only at the
core_clk edges that end a cycle with ``cfg_phase`` high. Constants used in
widths are ``TILE_CHAINS`` and ``TOP_CHAINS`` of the package ``rxd_pkg``.

The following table lists the ports.

=======================  =====  ======  ========================================
Port                     Dir    Width   Function
=======================  =====  ======  ========================================
core_clk                 in     1       clock, 1.0 GHz
core_rst_n               in     1       core reset, active low
cfg_rst_n                in     1       register file reset, active low
cfg_phase                out    1       high in each cycle that ends with a cfg_clk edge
adc_data                 in     448     64 samples, sample j at ``[7j+6:7j]``
adc_valid                in     1       word valid
sym_data                 out    128     64 symbols, symbol j at ``[2j+1:2j]``
sym_valid                out    1       symbols valid, one cycle per accepted word
axi_awaddr               in     12      write address (byte address)
axi_awvalid              in     1       write address valid
axi_awready              out    1       write address ready
axi_wdata                in     32      write data
axi_wstrb                in     4       write byte strobes
axi_wvalid               in     1       write data valid
axi_wready               out    1       write data ready
axi_bresp                out    2       write response, always OKAY (0)
axi_bvalid               out    1       write response valid
axi_bready               in     1       write response ready
axi_araddr               in     12      read address (byte address)
axi_arvalid              in     1       read address valid
axi_arready              out    1       read address ready
axi_rdata                out    32      read data
axi_rresp                out    2       read response, always OKAY (0)
axi_rvalid               out    1       read data valid
axi_rready               in     1       read data ready
scan_en                  in     1       scan shift enable
test_mode                in     1       test mode: cfg_clk gate passes every edge
scan_in                  in     N       scan chain inputs, N = 16 x TILE_CHAINS + TOP_CHAINS
scan_out                 out    N       scan chain outputs
=======================  =====  ======  ========================================

Chain bits ``[t*TILE_CHAINS +: TILE_CHAINS]`` belong to tile t, and the last
``TOP_CHAINS`` bits to the top's own registers. In functional mode
``scan_en`` and ``test_mode`` are 0 and the scan outputs are not used.

2. Data port behaviour
======================

A word is accepted at a core_clk edge when ``adc_valid`` is high there and
the datapath is ready. ``sym_valid`` is high in the cycle after edge E + 13
for the word accepted at edge E, and ``sym_data`` then carries its symbols.
While ``sym_valid`` is low, ``sym_data`` holds the last word's symbols. After
a core reset both are 0 until the first word comes out. Words that arrive
while the datapath is not ready are discarded without trace.

3. AXI4-Lite port
=================

3.1 Handshakes
--------------

The slave has registered ready outputs. Edges below are cfg_clk edges.

- Write. When ``axi_awvalid`` and ``axi_wvalid`` are both high at an edge,
  ``axi_bvalid`` is low, no write is being taken and the datapath is ready,
  the slave raises ``axi_awready`` and ``axi_wready`` together for one cycle.
  The master holds both valid signals, so address and data are taken at the
  next edge, the write edge W. The register is written at W, and
  ``axi_bvalid`` rises after W and stays high until the edge at which
  ``axi_bready`` is high. The slave samples the next address and data only
  at an edge before which ``axi_bvalid`` was low, so two writes are at least
  three cfg_clk cycles apart.
- Write while not ready. The slave raises its write readies at a cfg_clk
  edge X only if the datapath is ready at X, which holds from the edge at
  which the first word can be accepted after a core reset (datasheet,
  section 6.4) up to edge G + 1 of the next core reset. Readies raised at
  G + 1 are cancelled at G + 2, the write is not taken, and it is sampled
  again under the same rule once the datapath is ready. A write taken at
  G + 2 is performed, and its response waits through the reset.
- Read. When ``axi_arvalid`` is high at an edge, ``axi_rvalid`` is low and no
  read is being taken, the slave raises ``axi_arready`` for one cycle. The
  address is taken at the next edge, at which the register's value is
  sampled, and ``axi_rvalid`` rises after it with ``axi_rdata`` and stays high
  until the edge at which ``axi_rready`` is high. A read ready raised at
  G + 1 of a core reset stays raised, masked low through the reset, and the
  read is taken at E + 4.
- Byte strobes. A write changes only the bytes whose strobe is set.
- Responses. ``axi_bresp`` and ``axi_rresp`` are always OKAY. An unmapped
  address reads as 0, and a write to it or to a read-only register is
  ignored.

3.2 Requests that meet
----------------------

The following table gives the outcome wherever two requests can meet on one
register or resource.

=====================================================  ==================================================
Case                                                   Outcome
=====================================================  ==================================================
Read and write of one address taken at the same edge   The read returns the value before the write.
Tap register write and an LMS update of that tap       The write replaces the update of the last word
                                                       captured before W + 8; later words adapt from the
                                                       written value (datasheet, section 3.9).
Read of a tap status register while adapting           Returns the accumulator's tap value after edge
                                                       X - 2 for a read taken at edge X, which holds a
                                                       tap write from X = W + 24 on (section 4).
Configuration write while words are in flight          Words captured before W + 8 keep the old value,
                                                       all later ones use the new value.
Mode change while words are in flight                  As above; the first word in the new mode restarts
                                                       the DFE state and the IIR state.
Two writes in one epoch                                Each takes effect at its own W + 8.
Read or write while the core is in reset               Waits: cfg_clk is stopped and the handshake
                                                       outputs are low. A write waits on after the reset
                                                       until the datapath is ready.
Access in the first cycle after the core reset ends    A read is served normally. A write is taken once
                                                       the datapath is ready.
Read or write while the register file is in reset      Not taken: the handshake outputs are low.
Access in the first cycle after the cfg reset ends     Served normally, on the registers' reset values.
Write while the register file reloads the tiles        Waits until the reload is done.
=====================================================  ==================================================

4. Registers
============

All registers are 32 bits wide at byte addresses that are multiples of 4.
Address bits 1 and 0 are ignored, so an unaligned address reaches the
register of its word.
Unused bits read as 0. ``RW`` registers read back the value written, and
``RO`` registers show live state.

The following table gives the register map.

=============  ============  ======  ===========  ======================================================
Address        Name          Access  Reset        Fields
=============  ============  ======  ===========  ======================================================
0x000          ID            RO      0x5258_01T   [31:16] 0x5258, [15:8] version 1, [7:0] FFE_TAPS
0x004          CTRL          RW      0x0000_0008  [0] mode (0 PAM4, 1 NRZ), [1] FFE adaptation enable,
                                                  [2] DFE adaptation enable, [3] clock gating enable
0x008          IIR           RW      0x0000_0004  [3:0] IIR shift k
0x00C          STEP          RW      0x0000_0000  [3:0] FFE step size mu_f, [11:8] DFE step size mu_d
0x010          THR0          RW      0x0000_0F80  [11:0] th_lo, [27:16] th_mid (two's complement)
0x014          THR1          RW      0x0040_0080  [11:0] th_hi (two's complement), [25:16] data level dl
0x018          STATUS        RO      0x0000_0000  [0] datapath ready
0x01C          IIR_STATE     RO      0x0000_0000  [31:0] IIR state S, sign-extended
0x040 + 4i     FFE_TAP[i]    RW      see below    [7:0] tap i, sign-magnitude (i < FFE_TAPS)
0x080 + 4i     FFE_NOW[i]    RO      0x0000_0000  [7:0] tap value of accumulator A_i, sign-magnitude
0x0C0          DFE_TAP       RW      0x0000_0000  [7:0] h_1, [15:8] h_2, sign-magnitude
0x0C4          DFE_NOW       RO      0x0000_0000  [7:0] tap value of B_1, [15:8] of B_2
0x100 + 4t     LA[t]         RW      0x0000_0000  byte q: lookahead coefficient of position 4t + q
                                                  (t = 0 to 15), sign-magnitude
=============  ============  ======  ===========  ======================================================

FFE_TAP[2] resets to 0x40 (the main cursor at 1.0) and the other FFE taps to
0. A write to FFE_TAP[i] with strobe 0 set loads accumulator A_i, and a
write to DFE_TAP loads B_1 for strobe 0 and B_2 for strobe 1, at the boundary
that the datasheet (section 3.9) gives. The value written to an RW register
is kept until the next write or cfg reset, whatever the accumulators do.

The RO registers pass one core_clk register on their way to the register
file, so a read taken at edge X returns the state as it was after edge
X - 2. A tap write performed at edge W loads its accumulator at edge W + 21
(datasheet, section 3.9), so FFE_NOW and DFE_NOW show the written value
from the read taken at W + 24 on, adapted by the words captured from W + 8
on. A read taken at W + 22 or earlier returns the accumulator without the
write. After a core reset the reload loads the accumulators 23 core_clk
edges before the first word can be accepted (datasheet, section 6.2). With
the first word at E + 128 (datasheet, section 6.4), reads taken at E + 106 or
earlier return 0 there, and reads from E + 108 on return the tap registers.
STATUS bit 0 in a read taken at edge X is 1 if a word can be accepted at
edge X - 1. Every read taken after edge G + 2 of a core reset sees STATUS
and the state registers cleared, and reads taken at G + 1 and G + 2 return
the live state.

5. Ports of rxd_tile
====================

The tile is a hardened block inside rxd_top. Every input is registered next
to its pin, and every output comes from a register, so the tile's port
budgets follow from the register rule (datasheet, section 4.2). T is
``FFE_TAPS`` and C is ``TILE_CHAINS``.

In the tile port table below, the column Edge gives the edge at which the top
register that drives the input loads, or the edge at which the tile register
that drives the output loads. The configuration inputs are driven by a row
register that loads at edge W + 8 for a write performed at edge W, and they
hold until the next write, which comes at least four cycles later. The tile
loads each of its configuration registers at edge W + 8 + s, where s is the
edge after which the logic that reads the register starts (for a word
captured at edge E the logic runs between edges E + s and E + s + 1).

Sums of four odd terms are even, so the decision sum and the correlations
leave the tile halved, as two's complement numbers, and the top doubles
their totals.

The following table lists the tile's ports.

==================  =====  =========  ======  =============================================
Port                Dir    Width      Edge    Function
==================  =====  =========  ======  =============================================
core_clk            in     1          all     clock
rst_in              in     1          all     core reset copy, active high
gate_en_in          in     1          all     clock gating enable
entry_en_in         in     1          0       a word enters at edge 2
sample_in           in     7(T+3)     1       samples 4t-(T-1) .. 4t+3, oldest in bits [6:0]
mode_in             in     1          1       word mode (1 NRZ)
tail_state_in       in     16         1       S_in of the word
ffe_tap_in          in     8T         1       FFE taps in use, tap i at [8i+7:8i]
dfe_tap_in          in     16         1       DFE taps in use, h_1 in [7:0], h_2 in [15:8]
prefix_map_in       in     8          9       P_t, entry u at [2u+1:2u]
entry_state_in      in     2          9       state before the word
cfg_we_in           in     1          any     configuration write, high one cycle a write
cfg_sel_in          in     2          any     0 LA, 1 THR0, 2 THR1
cfg_data_in         in     32         any     configuration data, in the register's layout
tile_map_out        out    8          6       composed tile map
sym_out             out    8          11      symbols of positions 4t .. 4t+3
dsum_out            out    4          11      half the sum of the four decision levels
ffe_corr_out        out    3T         11      half the correlation of tap i at [3i+2:3i]
dfe_corr_out        out    6          11      half the h_1 correlation at [2:0], of h_2 at [5:3]
scan_en             in     1          shift   scan shift enable
test_mode           in     1          shift   test mode
scan_in             in     C          shift   scan chain inputs
scan_out            out    C          shift   scan chain outputs
==================  =====  =========  ======  =============================================

==========================================
Pianette-RXD receive equalizer: datasheet
==========================================

1. Description
==============

Pianette-RXD equalizes one receive lane. On every core_clk cycle it can take
one ADC gearbox word of 64 samples, each a 7-bit two's complement number. It
applies a baud-rate feed-forward equalizer (FFE), subtracts an infinite
impulse response (IIR) model of the long postcursor tail, decides every
symbol with a four-way speculative decision feedback equalizer (DFE) in PAM4
or NRZ, and delivers 64 two-bit symbols per word to the FEC. Sign-sign least
mean squares (LMS) adaptation updates the FFE and DFE taps. The block is built
in ASAP7 for 1.0 GHz at the SS corner (0.63 V, 100 C).

The block has two hardened levels. The tile ``rxd_tile`` handles four
samples of each word and is placed 16 times. The top ``rxd_top`` holds the
ADC capture, the two feedback loops, the LMS accumulators, the AXI4-Lite
register file and the clock and reset control.

The following table gives the main figures.

====================================  ==========================================
Item                                  Value
====================================  ==========================================
Samples per word                      64, 7-bit two's complement
Symbols per word                      64, 2 bits each
Throughput                            1 word per core_clk cycle
Latency                               14 core_clk cycles, frozen
core_clk                              1.0 GHz functional, 100 MHz scan shift
cfg_clk                               core_clk divided by 2, inside the block
FFE taps                              ``FFE_TAPS`` = T (see section 9), 2 precursors
Tiles                                 16, 4 samples each
Register interface                    AXI4-Lite slave, 32-bit data, 12-bit address
====================================  ==========================================

2. Number formats
=================

Samples ``x[n]`` are 7-bit two's complement (-64 to 63). Sample j of a word
is ``adc_data[7j+6:7j]``, and sample 0 is the earliest.

Coefficients (FFE taps, DFE taps and lookahead coefficients) are 8-bit
sign-magnitude. Bit 7 is the sign and bits 6 to 0 the magnitude, so the
value is ``(-1)^s * m`` with m from 0 to 127. Negative zero (``0x80``) has
the value 0. Where the block converts an integer c back to sign-magnitude,
it writes ``0x00`` for zero.

The following operators are used below. All arithmetic is on unbounded
integers unless a saturation is written.

=====================  ======================================================
Operator               Meaning
=====================  ======================================================
``floor(a / 2^k)``     arithmetic shift right by k (rounds toward minus infinity)
``rnd_k(a)``           ``floor((a + 2^(k-1)) / 2^k)``, rounding half up; ``rnd_0(a) = a``
``sat_b(a)``           a clamped to ``[-2^(b-1), 2^(b-1) - 1]``
``sgn(a)``             +1 if a >= 0, else -1
``[c]``                1 if condition c holds, else 0
=====================  ======================================================

3. Function
===========

3.1 Words and segments
----------------------

Only accepted words take part in the function. A word is accepted when
``adc_valid`` is high at a core_clk edge while the datapath is ready
(section 6). Accepted words are numbered w = 0, 1, 2 and on from the first
word after the datapath became ready. Sample n of the stream is sample
``j = n mod 64`` of word ``w = floor(n / 64)``. Samples with n < 0 are 0.

Every accepted word carries the configuration that was in force when it was
captured (section 3.9), including its mode (PAM4 or NRZ). Word w is a
restart word if w = 0 or its mode differs from that of word w - 1. The
segment start ``r(w)`` is the index of the latest restart word at or before
w. A restart sets the DFE state and the IIR state back to their reset values
for that word, while the sample history and the LMS accumulators carry on.

3.2 FFE
-------

The FFE has T taps ``c_0`` to ``c_{T-1}``. Tap index i multiplies the sample
i positions earlier. Taps 0 and 1 are precursors and tap 2 is the main
cursor (precursor count P = 2). Output position n of word w is

::

    y_raw[n] = sum over i = 0 .. T-1 of  c_i(w) * x[n - i]
    y[n]     = sat_10( rnd_4(y_raw[n]) )

where ``c_i(w)`` are the taps in use for word w (section 3.8). The FFE is
causal over the word stream, so the symbols of word w depend on no later
word. With the main cursor at tap 2, position n is the decision for the
symbol that was sent at sample n - 2.

3.3 Tail subtraction
--------------------

Each word position j (0 to 63) has a lookahead coefficient ``a_j``. The tail
subtraction of word w uses the IIR state after word w - L, with L = 15
words:

::

    S_in(w)  = S(w - L)   if w - L >= r(w)
             = 0          otherwise
    tail[n]  = rnd_12( S_in(w) * a_j )
    v[n]     = y[n] - tail[n]

Note that every word from a restart word m up to m + L - 1 uses 0, which is
the reset value of S, whatever the bubbles between them. The range of v is
-1528 to 1527 (12 bits).

The tail loop feeds the block's own decisions back with a delay of L words,
so a burst of decision errors returns 15 words later as a wrong tail. With
coefficients near full cancellation of the tail beyond L words, a burst of
four or more words of samples of one sign can lock the loop. About half of
the symbols are then wrong, and IIR_STATE swings beyond +/-20,000 until
software acts. No fixed fraction of the cancelled tail prevents this. In
the reference model, at 16 ADC codes a level, FFE_TAP[2] = 64, DFE taps of
0 and k = 8, every lane recovered when no lookahead coefficient exceeded 27,
which was 0.58 to 1.75 of full cancellation for tails of 0.003 to 0.001 a
sample (run record Tail recovery 1, section 4). Other level sizes and
shifts were not run. On healthy lanes with random data, no read of
IIR_STATE exceeded 16,384 in magnitude, so repeated reads above it show a
lock. Software clears a lock without a core reset by writing IIR = 0,
holding it for at least 16 accepted words (L + 1), and then writing k
again, or by switching to NRZ for one word and back.

3.4 Speculative slicers and maps
--------------------------------

A DFE state u is a number from 0 to 3. In PAM4 it is the level index of the
previous symbol. In NRZ its bit 0 is the previous decision and its bit 1 the
one before that.

The level of a state or decision is

::

    PAM4:  lv(q) = 2q - 3                      (-3, -1, +1, +3)
    NRZ:   lv(b) = 2b - 1                      (-1, +1), b = 0 or 1

For each position n and each previous state u the slicer forms a candidate

::

    PAM4:  o(u) = h_1 * lv(u)
    NRZ:   o(u) = h_1 * lv(u[0]) + h_2 * lv(u[1])
    z_u[n] = v[n] - o(u)

where ``h_1`` and ``h_2`` are the DFE taps in use for the word. The new state
that the candidate decides is

::

    PAM4:  q = [z_u >= th_lo] + [z_u >= th_mid] + [z_u >= th_hi]
           M_n(u) = q
    NRZ:   b = [z_u >= 0]
           M_n(u) = 2 * u[0] + b

``th_lo``, ``th_mid`` and ``th_hi`` are 12-bit two's complement thresholds.
The count form holds for any order of the three values. ``M_n`` is the map of
position n from the previous state to the new one, a table of four 2-bit
entries.

3.5 Map composition and resolution
----------------------------------

Maps compose as tables: ``(B o A)(u) = B(A(u))``. The state before the first
position of word w is

::

    u_start(w) = 0                          if w is a restart word
               = final state of word w - 1  otherwise

and within the word ``u_0 = u_start(w)`` and ``u_{j+1} = M_{64w+j}(u_j)``.
The decision for position j is ``u_{j+1}``, and the final state of the word
is ``u_64``. The hardware obtains the same states from the composed maps of
the tiles and their exclusive prefix (section 4.3).

3.6 Symbols
-----------

Symbol j of the output word is ``sym_data[2j+1:2j]``. It carries the
decision for position j.

The following table gives the symbol map.

======  ===================  ==========
Mode    Decision             Symbol
======  ===================  ==========
PAM4    q = 0 (level -3)     ``2'b00``
PAM4    q = 1 (level -1)     ``2'b01``
PAM4    q = 2 (level +1)     ``2'b11``
PAM4    q = 3 (level +3)     ``2'b10``
NRZ     b = 0 (level -1)     ``2'b00``
NRZ     b = 1 (level +1)     ``2'b01``
======  ===================  ==========

3.7 IIR state
-------------

The decision sum of word w is ``D(w)``, the sum of ``lv`` of its 64
decisions (-192 to 192 in PAM4). The IIR state S is 16-bit two's complement
and is updated once for every accepted word:

::

    U(w)     = 16 * D(w)
    S_prev   = 0           if w is a restart word
             = S(w - 1)    otherwise
    S(w)     = sat_16( S_prev - rnd_k(S_prev) + U(w) )

where k (0 to 15) is the shift in force for word w. The decay is rounded, so
with k = 4 and U = 0 the state S = +15 steps to 14 and S = -15 to -14. With
k = 0 the state holds only the last word's sum.

3.8 LMS adaptation and taps in use
----------------------------------

The error of position n, decided with previous state ``u = u_j`` and
decision ``d = u_{j+1}``, is

::

    e[n] = z_u[n] - dl * lv(d)

where dl is the 10-bit unsigned data level, and ``lv(d)`` is taken in the
word's mode (for NRZ, of bit 0 of d). The correlations of word w are

::

    C_i(w)  = sum over j of  sgn(e[n]) * sgn(x[n - i])          i = 0 .. T-1
    PAM4:  C_h1(w) = sum over j of  sgn(e[n]) * sgn(lv(u_j))
           C_h2(w) = 0
    NRZ:   C_h1(w) = sum over j of  sgn(e[n]) * lv(u_j[0])
           C_h2(w) = sum over j of  sgn(e[n]) * lv(u_j[1])

with n = 64w + j and j from 0 to 63, so each lies in -64 to 64. Here
``sgn(x)`` is +1 for a sample of 0, and the samples before the stream start
count as 0.

The block keeps one 24-bit two's complement accumulator for each FFE tap
(``A_i``) and one for each DFE tap (``B_1``, ``B_2``). After word w, with the
step sizes ``mu_f`` and ``mu_d`` (0 to 15) and the enables in force for that
word:

::

    A_i <= sat_24( A_i - C_i(w) * 2^mu_f )      if FFE adaptation is enabled
    B_1 <= sat_24( B_1 + C_h1(w) * 2^mu_d )     if DFE adaptation is enabled
    B_2 <= sat_24( B_2 + C_h2(w) * 2^mu_d )     if DFE adaptation is enabled

The tap value of an accumulator is ``tap(A) = max(-127, floor(A / 2^16))``.
A write to a tap register sets the accumulator to the written value times
2^16 at the word boundary that section 3.9 gives.

Taps are applied at word boundaries, in epochs of N = 16 words. Epoch m
holds words 16m to 16m + 15. The taps in use are

::

    epoch 0:        tap() of the accumulators as loaded by the reload (section 6.2)
    epoch m >= 1:   tap() of the accumulators after word 16m - D, with D = 16

so the taps in use for words 16m to 16m + 15 depend on the words before them
and never on where the bubbles fall. A tap write that lands before word 0
therefore applies from epoch 1. D covers the full-rate feedback depth,
because the correlations of a word reach the accumulators 14 cycles after
its capture.

3.9 Configuration and its word boundary
---------------------------------------

Configuration is written over AXI4-Lite. A write is performed at the cfg_clk
edge W at which the slave takes both the address and the data, the edge
after which ``axi_bvalid`` rises (see the interface description). The value
applies to every word captured at a core_clk edge at or after W + 8, and to
no word captured earlier. The value is the register's whole content after
the write, also where the strobes leave some bytes unwritten. This holds for
the mode, the thresholds, the data level, the lookahead coefficients, the
IIR shift, the step sizes and the adaptation enables.

A write to an FFE or DFE tap register sets its accumulator after the
update of the last word captured before edge W + 8, replacing that update,
and before the update of the first word captured at or after W + 8. In word
terms the write sits at the boundary in front of the first word captured at
or after W + 8. The accumulator loads the written value at core_clk edge
W + 21, the edge of the update of a word captured at W + 7 (section 4.2),
whether or not such a word exists.

The clock gating enable acts on the next cycles and has no effect on any
output.

4. Architecture
===============

4.1 Tiles and positions
-----------------------

Tile t (0 to 15) handles positions 4t to 4t + 3 of every word. It receives
the T + 3 samples ``x[64w + 4t - (T-1)]`` to ``x[64w + 4t + 3]``, which
include the T - 1 older samples that its FFE needs. The ADC capture keeps the
last T - 1 samples of the previous accepted word for tile 0.

The tile computes the FFE, the tail subtraction, the speculative slicers and
the four position maps, and composes them into one tile map
``M_tile = M_{4t+3} o M_{4t+2} o M_{4t+1} o M_{4t}``. The top forms the
exclusive prefix ``P_t = M_tile(t-1) o ... o M_tile(0)`` (the identity for
t = 0) and sends each tile its ``P_t`` with the state before the word. The
tile then resolves its four decisions, maps them to symbols and forms its
decision partial sum and its LMS correlations.

4.2 Pipeline
------------

Edges are counted from the edge that captures a word at ``adc_data`` (edge
0). Every tile port is a register inside the tile next to its pin, and every
top net into a tile starts at a top register in the same row.

The following table gives the pipeline.

====  =====  ================================================================
Edge  Level  Registers loaded at this edge
====  =====  ================================================================
0     top    ADC capture and sample history (south); each row's gate-enable
             register samples ``adc_valid`` at the port; word tags at the
             spine centre (mode, restart, shift, step sizes, enables, word
             index) and the tail state ``S_in`` from the state queue
1     top    row register: the row's samples, tail state, taps in use, mode;
             tile entry enable
2     tile   tile input register (samples, tail state, taps, mode)
3     tile   FFE products, tail products
4     tile   FFE sums, rounded tail
5     tile   ``v``, per-state slicer offsets
6     tile   position maps, error signs; tile map in the output register
7     top    tile maps at the spine centre
8     top    exclusive prefix maps and the full composition
9     top    DFE state loop; each row register takes its tiles' prefix maps
             and the state before the word
10    tile   tile input register (prefix map, state before the word)
11    tile   resolution, symbols, decision partial sum and correlations in
             the output register
12    top    symbols on the spine toward the north; partial sums and
             correlations at the spine centre
13    top    symbol output register (north); U and the summed correlations
14    top    IIR state loop and LMS accumulators
====  =====  ================================================================

``sym_data`` and ``sym_valid`` change at edge 13, and the receiver samples
them at edge 14, so the latency is 14 cycles. This count is frozen with the
RTL, since L and the lookahead coefficients are computed for it.

Every accepted word moves one stage per cycle whatever follows it. An
invalid word is a bubble: each stage register loads only when its valid bit
is set, so the multiplier inputs hold on invalid words. There is no
backpressure.

4.3 Loops
---------

The DFE state loop register holds the final state of the last word. At edge
9 it loads ``F(s)``, where F is the full composition of the word and s is the
register (0 for a restart word), which is a single 4:1 multiplexer of 2-bit
entries. The IIR state loop register loads ``S(w)`` at edge 14 with U and
``S_prev`` beside it at the spine centre. Copies of S to the tiles come from
a queue of 16 past states indexed by word number, never from inside the loop.
The queue has room for L = 15 because ``S(w - 15)`` is written at edge 14 of
word w - 15, which is no later than one edge before word w is captured.

4.4 Configuration bus
---------------------

Lookahead coefficients, thresholds and the data level live in each tile and
are written over a narrow core_clk bus from the register file (a write
enable for each tile, a 2-bit register select and 32 data bits). Every row
gets the bus through the same number of registers, and each tile loads each
register class at the edge that makes the rule of section 3.9 hold.

5. Clocks and modes
===================

The block has one clock input.

The following table gives the clocks and modes.

============  ================  ===============================================
Name          Kind              Definition
============  ================  ===============================================
core_clk      clock port        1.0 GHz in func, 100 MHz (10 ns) in shift
cfg_clk       generated clock   core_clk through one clock gate enabled in
                                every second cycle (2.0 ns); in shift the
                                gate's test enable passes every edge
func          mode              ``scan_en`` = 0, ``test_mode`` = 0
shift         mode              ``scan_en`` = 1, ``test_mode`` = 1, core_clk at
                                100 MHz
============  ================  ===============================================

cfg_clk is synchronous to core_clk, so the paths between them are timed and
not synchronized. ``cfg_phase`` is high in each core_clk cycle that ends with
a cfg_clk edge, so that an AXI4-Lite master on core_clk can use those edges
alone. cfg_clk stops while the core is in reset.

Every register in a level has the same number of clock gate levels from the
clock pin. In the tile, the entry gate at the clock pin stops the whole tile
when no accepted word is inside it or about to enter and no configuration
write is due. Below it, each stage has its own gate, enabled by the valid bit
of the word that it loads. Registers that need no gating (valid bits, enable
registers, reset copies) hang on tied-high gates of the same depth. Every
gate enable whose registers have a reset value is ORed with the reset.
While the clock gating enable (CTRL bit 3) is low, every gate of every tile
and of the rows passes every edge.

Registers whose value changes far less often than words arrive have gates
of their own, since holding a value is the same as loading it again:

- In each tile, the FFE and DFE taps (edge 2) and the DFE taps of the
  slicers (edge 3) load on a valid word only when the value at their input
  differs from the one they hold. The slicer offsets (edge 4) and points
  (edge 5) load on a valid word only after one of their inputs may have
  changed: a load of the registers that they are formed from, a change of
  the mode bit beside them, or, for the points, a threshold write. The
  first word after a core reset loads them all.
- In each row, the tap registers load on the first accepted word after the
  taps in use change (section 3.8) or after a core reset.
- The word hold of edges 7 to 9 is a ring of three registers in each tile.
  Each valid word at edge 7 loads the one that a slot pointer selects, and
  edge 10 loads from the same slot three pointer steps later. The pointer
  steps at every edge that a word in stages 6 to 8 passes, and a core
  reset clears it.

6. Resets
=========

6.1 Reset structure
-------------------

Both reset ports are active low and are synchronized on core_clk, which runs
whenever the block is powered. Assertion and release both pass two
synchronizer stages, so no functional register sees an asynchronous edge.
Each domain's reset then reaches the distant registers through registered
copies of equal depth, so it takes effect everywhere at the same edge.

6.2 Core reset
--------------

While the synchronized core reset is active:

- the datapath accepts no word, ``sym_valid`` is low and ``sym_data`` is 0;
- the words in flight are lost, and no symbol of theirs is delivered;
- the DFE state, the IIR state, the sample history, the word count and the
  accumulators are cleared;
- the top's working copies of CTRL, IIR and STEP take the register file's
  reset values, so that tile clock gating is enabled, and the tiles'
  configuration registers keep their contents;
- cfg_clk stops and ``cfg_phase`` is low, at a cfg_clk boundary;
- the AXI4-Lite handshake outputs are low, the register file keeps its
  contents, and a transfer in progress waits.

When the core reset ends and the register file is out of reset, the block
reloads: it copies the whole register file into the tiles and the top's
working registers, and loads each accumulator with its tap register times
2^16. The accumulators are loaded 23 core_clk edges before the first word
can be accepted (edge E + 105 when that word is at E + 128). The datapath is
ready when the reload is done. With the register file out of reset, the
first word that can be accepted is the one at edge ``E + 128``, where E is
the first core_clk edge at which ``core_rst_n`` is sampled high (section
6.4). ``adc_valid`` is ignored before then. AXI4-Lite writes wait
until the datapath is ready, and reads are served as soon as cfg_clk runs.

6.3 Cfg reset
-------------

A cfg reset alone resets the register file to its reset values and holds the
AXI4-Lite handshake outputs low. A transfer in progress is lost, and the
master must be reset with the port. A write performed before the cfg reset
still applies at W + 8 (a tap write loads its accumulator at W + 21), and
only its response is lost. The datapath runs on without a break with
the configuration that its working registers, tiles and accumulators hold,
because a cfg reset changes none of them. Only a performed register write
(section 3.9), a core reset and the reload after it change them. A cfg reset
asserted after E + 1, while the reload after a core reset runs, neither
delays nor restarts it, and each register reaches the datapath with its old
or its reset value. As after any cfg reset, software must write the
configuration again.

The register file applies its reset at a cfg_clk edge. If cfg_clk is stopped
by a core reset, the cfg reset is held pending and applied at the first
cfg_clk edge after the core reset ends, and the register file leaves reset
only after it has seen one cfg_clk edge in reset.

6.4 Reset timing
----------------

The following rules fix every reset event to a core_clk edge, so that a
testbench can predict each output. G is the first edge at which a reset port
is sampled low, and E the first edge at which it is sampled high again. The
cycle after edge X is the one between edges X and X + 1.

- Core reset asserted. The last cfg_clk edge is at or before G + 2, and the
  AXI4-Lite handshake outputs and ``cfg_phase`` are low from the cycle after
  G + 2. Every datapath register takes its reset at edge G + 5, so a word
  accepted at edge A delivers its symbols only if A + 13 <= G + 4. All later
  words are lost.
- Core reset released. cfg_clk edges resume at E + 4, E + 6 and on, and the
  handshake outputs follow the slave again from the cycle after E + 2. The
  reload then runs, and the first word that can be accepted is at edge
  E + 128, provided that the register file is out of reset by edge E + 3 (a
  cfg reset asserted at or before E + 1 counts, also while it is held
  pending).
  Otherwise it is at edge X + 125, where X is the cfg_clk edge at which the
  register file leaves reset.
- Cfg reset asserted. The handshake outputs are low from the cycle after
  G + 2, or from the cycle after G + 3 when G + 3 is a cfg_clk edge. The
  register file takes its reset at every cfg_clk edge after G + 2 until it
  leaves reset.
- The handshake outputs change only at edges after which ``cfg_phase`` is
  low, whatever the reset, so a master on core_clk samples every change two
  cycles after it at the earliest.
- Cfg reset released. The register file leaves reset at the first cfg_clk
  edge X at or after E + 2, taking its reset once more at X. It samples the
  AXI4-Lite inputs from the next cfg_clk edge, and its handshake outputs
  follow the slave from the cycle after X.

6.5 Power-up
------------

At power-up both resets are low. Whichever is released first, the register
file resets on its first cfg_clk edges, and the datapath becomes ready only
after the register file has left reset and the reload is done. Software can
poll the ready bit of the STATUS register.

7. Floorplan
============

The sizes below come from the first placement of both levels at FFE_TAPS =
10 (runs record, placement run 2), and replace the plan's first estimate.

7.1 Tile
--------

Synthesis gives 12,050 cells with 1,883 flops, and 1,909 um2 of cells once
every flop is a scan flop. At the starting utilization of 60% the core needs
3,182 um2. The tile's width w and height h are chosen so that the top, built
from two columns of eight tiles, comes out three times as high as it is
wide:

::

    top width   W = 2 w + spine + 2 x 3.456 um
    top height  H = 8 h + 7 x 8.64 um + 2 x 6.48 um = 3 W
    core        (w - 2 x 1.08 um) (h - 2 x 1.08 um) >= 3,182 um2

The die is rounded up to a multiple of 1.728 um in x (32 sites) and 2.16 um in
y (8 rows), so that mirrored tiles keep their tracks at the top. The result is
60.48 by 58.32 um, with 61% of the core filled after placement.

Every signal pin is on M4 on the tile's east edge, which faces the spine. The
inputs (the row registers of edges 0, 1 and 9 and the configuration bus) fill
the south half of the edge and the outputs (edges 6 and 11) the north half,
so that each crossing is a short wire to the row registers opposite. The
clock pin is at the middle of the edge (y = 29.148 um), with the entry gate
beside it. The tile routes on M1 to M5. Its grid is M1 and M2 rails with M5
straps of 0.12 um at a pitch of 10.8 um, which are the tile's supply pins.
Tap cells stand every 25 um in each row, within the 30 um rule.

7.2 Spine
---------

The spine carries every bus that runs north and south. The busiest cut lies
between rows 4 and 5, north of the centre, where the register file's
traffic joins the rest.

The following table gives the bits that cross each cut between rows.

=====  =====  =======  =======  =================  =========  =======  =============
Cut    Bits   Samples  Symbols  Tile results       Broadcast  Row bus  Register file
=====  =====  =======  =======  =================  =========  =======  =============
0/1    737    455      16       96                 149        20       0
1/2    813    399      32       192                149        40       0
2/3    889    343      48       288                149        60       0
4/5    1,065  231      80       288                149        60       256
5/6    909    175      96       192                149        40       256
6/7    753    119      112      96                 149        20       256
=====  =====  =======  =======  =================  =========  =======  =============

M5 has a pitch of 0.048 um, less 10% for straps (18.75 tracks a um), and M7
a pitch of 0.064 um, less 30% for straps (10.94 tracks a um), which gives
29.69 tracks a um. At 75% use the busiest cut needs 47.8 um, so the spine is
48.384 um wide (28 times 1.728 um). North-south buses also run on M7 over the
tiles.

7.3 Top
-------

The top is 176.256 by 540.0 um (0.095 mm2, a ratio of 3.06). The tiles stand
in two columns of eight with plain channels of 8.64 um between rows and
margins of 3.456 um east and west and 6.48 um north and south. Row r sits at
y = 6.48 + 66.96 r um. Tile 2r is placed unmirrored in the west column and
tile 2r + 1 mirrored about the y axis in the east column, so that both face
the spine.

``adc_`` pins are on the south edge, each column's samples beside the spine's
south end, and ``sym_``, ``axi_``, ``cfg_rst_n`` and ``cfg_phase`` on the
north. ``core_clk`` enters on the west edge at y = 270 um, ``core_rst_n``,
``scan_en`` and ``test_mode`` on the south. Each tile's scan ports lie on
the west or east edge beside that tile, and the top's own chains on the
north edge.

The top's logic is placed by the data flow. The ADC capture sits at the
spine's south end, each row's registers opposite the tile pins that they
drive, the word tags, the prefix resolution, the IIR and LMS units, the core
reset and the tap-write queue at the centre between rows 3 and 4, and the
register file, the configuration working copies, the symbol output and the
cfg_clk gate at the north end.

7.4 Power grid
--------------

The top crosses the tiles' M5 straps with M6 straps at a pitch of 5.4 um and
continues with M7 straps that take 13% of M7. M8 and M9 carry only power,
in straps of 2.0 um at a pitch of 6.48 um for each rail, 1.0 um apart as the
kit's spacing table asks for wide metal. The kit's M7 to M9 have a sheet
resistance of about 0.4 ohm per square, so these straps take 62% of their
layers. Supplies are fed from bumps at a pitch of 50 um for each rail, the
VDD bumps offset by half a pitch in x and in y against the VSS bumps. A
bump's pad of 16 um feeds the M9 straps of its rail under it at the pad's
centre. Each pad covers at least two straps of its rail, except the VSS pads
at x = 175 um, which overhang the east edge and reach one.

8. Budgets
==========

8.1 Ports of rxd_top
--------------------

The port budgets of rxd_top are those of its limits, counted from the mean
clock arrival at the port registers: 350 ps input delay on ``adc_`` and the
other inputs, 450 ps output delay on ``sym_`` and the other outputs, 1.0 ns
input and output delay on ``axi_`` against cfg_clk, and 30% of the period in
shift. Every port is driven by BUFx4_ASAP7_75t_R and loaded with 10 fF.

8.2 Ports of rxd_tile
---------------------

Each tile input is a register beside its pin, loaded from a row register of
rxd_top within about 100 um. Each output leaves a register and reaches a row
register or the spine centre, up to about 300 um away. At SS the row
register's clock-to-output into 100 um of wire takes about 145 ps, and the
wire adds about 15 ps. A further 100 ps covers the skew allowed between the
levels, so the outside of an input path needs about 260 ps. Inside, the input
buffer, the setup time and the uncertainty need about 120 ps. An output needs
about 245 ps inside (clock-to-output, the buffer that drives the first
100 um, the uncertainty) and about 355 ps outside (three repeated 100 um
segments of about 75 ps, 30 ps of setup and 100 ps of skew). Each path leaves
400 to 600 ps of the cycle spare, so every input and output of the tile gets
550 ps outside the tile, counted from the mean clock arrival at the tile's
registers, with minimum delays of 0. In scan shift every port has 30% of the
10 ns period.

8.3 Clock insertion
-------------------

Insertion is at most 595 ps from the core_clk port to every register and at
most 714 ps through the cfg_clk gate, and the skew at most 100 ps across both
levels. The tile's own insertion, from its clock pin through the entry gate,
a stage gate and the tree below it, is budgeted at 200 ps. The top's tree
from the west pin to the spine centre and on to the 16 tile clock pins gets
the remaining 395 ps, and the top's own registers are balanced to the tile
registers' mean arrival. The cfg_clk gate sits at the north end of the
spine, and the path through it gets the 119 ps between the two limits.

8.4 IR drop
-----------

The static drop is at most 3% per rail, shared as 1.0% in the tile (7 mV at
0.7 V) and 2.0% in the top (14 mV), since the drops of the two levels add.

8.5 Power and cells
-------------------

Power is the standard-cell power of both levels at the typical corner, with
the activity of the testbench runs played on the final netlists with the
routed delays, so that glitches which pass a cell count. Idle power (adc_valid low, AXI4-Lite
quiet) is at most 15% and power at partial load (41.5% valid) at most 55% of
the power at full load, where every cycle is valid. At least 95% of all
flops, with the 16 tiles counted, are behind a clock gate whose enable can
fall. A tied-high gate does not count. SLVT cells are at most 32% of all
cells of both levels. Flops and clock cells are RVT and logic is LVT, with
SLVT only where a path needs it. The placed utilization of each level is at
most 70%.

9. Sizing parameter
===================

``FFE_TAPS`` (T) sets the size of the FFE, from 6 to 10. It is set once,
after the first synthesis of rxd_tile, to the value whose cell count comes
nearest 25,000. Throughput and latency do not depend on it.

The following table gives the cell counts of the sizing run (runs record,
synthesis sizing run).

=====  ======  =====
T      Cells   Flops
=====  ======  =====
6      9,358   1,551
7      10,024  1,633
8      10,779  1,715
9      11,248  1,801
10     12,050  1,883
=====  ======  =====

T is therefore 10. Note that the tile is about half the planned 25,000 cells
even at the largest accepted value, because its products and sums map onto
full-adder cells. The design is not padded to reach the planned size.

10. Verification
================

10.1 Reference model
--------------------

The reference model computes the function of section 3 word by word. Its
own tests check every rounding, saturation and map rule, each also against a
deliberately wrong variant that the test must reject, among them the plain
arithmetic shift of the decay (S = +15 and -15 with k = 4).

A generator emulates the ports of rxd_top cycle by cycle (the reset timing of
section 6.4, cfg_phase, the AXI4-Lite slave, the register file, the W + 8
rule, the reload and the 14-cycle latency) with the symbols taken from the
model, and writes the testbench's vectors. Each run's vectors give the
inputs of every cycle, the expected outputs and a mask of the bits that are
compared. The mask clears only what the documents leave undefined: the
outputs before the power-up reset has acted, read data and responses while
their valid is low, and the few reads whose value depends on an edge that
the documents leave open.

Where a run targets a class of faults, the generator replays that part of
the run on copies of the model that each carry one fault of the class, and
fails unless the symbols or the status reads of every copy differ. The
classes are an inverted accumulator bit at the LMS update, a cleared
magnitude bit of a negative lookahead coefficient, and a cleared magnitude
bit where a tap of either sign enters the taps in use. Bit 0 of an
accumulator is exempt, because every step is even.

10.2 Testbench runs
-------------------

The top-level testbench applies the vectors and compares every masked output
bit in every cycle. It also asserts at the ports that the AXI4-Lite handshake
outputs change only at edges after which ``cfg_phase`` is low. Every run
starts from power-up with both resets low.

The tiles' clock gates change no output, so a clock gate check
(``make check-gates``) runs the same testbench and vectors on the RTL with
a model of the kit's clock gate cell that counts edges. The model finds
from its instance name whether it sits in a tile and whether it is a stage
gate, the entry gate, the configuration gate or a tied-high gate, and
counts the rising edges that each class passes. The copy, word hold and
pointer gates of section 5 belong to none of these classes and are not
counted. Sign-off's bench judges the ports only and is built without the
check. The vectors give each cycle
three expectations for the edge before it, which the generator derives
from the run's inputs and register writes, with a margin of four edges
around every event. The following table gives the
edges at which each expectation is set.

=======================  ========================================================
Expectation              Edges e at which it is set
=======================  ========================================================
Stage gates closed       The gating enable is high and settled, no word was
                         accepted from e - 15 to e + 3, and no core reset was
                         asserted at or before e and released after e - 9.
Entry and configuration  As for the stage gates, with no register write
gates closed             performed from e - 24 to e + 4, and no core reset
                         asserted at or before e whose datapath became ready
                         after e - 5.
Every tile gate open     The gating enable is low and settled, and no core
                         reset asserted at or before e whose datapath became
                         ready after e - 5.
=======================  ========================================================

A word accepted at edge A is in its tile from the entry enable at A + 1 to
the output register at A + 11, a write performed at W reaches the tiles by
W + 19, and the datapath leaves a core reset released at E at edge E + 5.
The gating enable is the working copy of CTRL bit 3, which a performed
write of CTRL and the reload change, and which a core reset sets until the
reload (section 6.2). It is settled from 25 edges after a write that
changed it and is unknown from power-up to the first reload. Across a core
reset it counts as known only where it was enabled before and the reload
enables it again, since section 6.2 leaves open when the reload copies it. A
mismatch fails the run like an output mismatch, and so do a run in which
no tile gate was counted and an expectation for a class of gate of which
the model found no instance.

The following table lists the runs.

=============  =============================================================
Run            Content
=============  =============================================================
workload       Settings and taps are programmed, then 1,100 words arrive on
               consecutive cycles. Gives FIGURE words_per_cycle, FIGURE
               latency_cycles and the full-load activity for power.
partial        The same settings, 830 words at 83 valid cycles in every 200
               (41.5%).
idle           100 words, then 2,000 cycles with adc_valid low and the
               AXI4-Lite port quiet.
bursts         Bursts of 1 to 64 words separated by idle stretches longer
               than the pipeline; the first word of each burst is checked
               like every other.
adapt_full     One 1,245-word stream with FFE and DFE adaptation on, at full
adapt_partial  load and at 41.5% valid; the symbols must be the same word for
               word, and both end with tap status reads.
core_reset     A core reset alone in mid-traffic while a read response
               waits, a read in the first cycle after the release, traffic
               checked from edge E + 128. A later core reset alone follows
               adapting traffic that leaves S at least 2,048 away from 0
               and an idle stretch of over 40 cycles, so it finds every
               valid-gated clock stopped. Reads of IIR_STATE and STATUS
               issued in the first cycle after its release return 0, the
               tap status registers read the tap registers after the
               reload, and 200 more words are checked. Seven more core
               resets at full load then cut tap writes to FFE_TAP[3] and
               DFE_TAP, with adaptation off, whose loads at W + 21 fall one
               edge before the datapath reset at G + 5, at it, one edge
               after it and after the release. After each reload the tap
               and status registers read the written value and the words
               depend on it, and a later tap write still reaches its
               accumulator. Last, rounds reload every tap at +85, -85, +42
               or -42 in PAM4 and NRZ, each followed by 48 words with
               adaptation off, until each tap, sign and magnitude bit has
               decided symbols through the reload (epoch 0) and through
               the epoch load.
cfg_reset      A cfg reset alone during NRZ traffic with non-default
               settings; the datapath runs on, and a read in the first cycle
               after the release returns reset values.
powerup        The core reset released before the register file, then both
               asserted and released in the other order.
regs           Reset values and two patterns in every register, byte
               strobes, read-only and unmapped addresses, a read and a write
               of one address at the same edge, tap writes colliding with
               LMS updates. A sweep then lands one tap write at each of
               20 epoch boundaries while adapting, so that it meets the
               update of word 16m two and one edges before it, at the same
               edge, and one and two edges after it, for an FFE tap and
               the DFE taps, at full load and with bubbles, and the symbols
               of the next epoch show which update the write replaced.
               Then clock gating is turned off with k = 1, the
               main cursor written as -16 and the other taps as negative
               zero while the link is idle behind word 16m, so the writes
               replace its update, and at least 48 words each follow an
               odd number of invalid cycles after the word 15 before it.
               Each word puts positions on the middle threshold wherever
               one flipped bit of S_in would move the tail, which covers
               every bit of every queue slot. Last, tap writes while the
               link is idle, at full load and with bubbles are each
               followed by tap status reads, which together see the state
               after every cfg_clk edge from W + 8 to W + 24.
mode_change    PAM4 to NRZ and back in mid-traffic with writes in flight,
               one NRZ segment shorter than L.
saturation     The FFE sum at both limits, S at both limits with small and
               large k, both accumulators at both limits, the rounded
               decay through +15 and -15, and adaptation with a data level
               of 720, which puts the lowest PAM4 error point below -2048
               in every state and tile. Then every tap is written onto a
               multiple of 2^16 before one adapting word at mu_f and mu_d
               of 1, 2 or 0, and the tap status registers are read after
               it. At 0 each word has a correlation of 2 (-2 for a DFE
               tap), so each accumulator steps just below its boundary.
               Last, S is held at each limit with every lookahead
               coefficient at -127, and each sample puts v on one side of
               a threshold and the tail with magnitude bit 0 cleared on
               the other.
=============  =============================================================

11. RTL freeze
==============

The RTL is frozen at commit 4b9ac1c, the last commit that changed rtl/. Both
levels were taken from that RTL through layout to GDS and a whole sign-off
run. From the freeze on, an RTL change needs a reason from a report, a
review or a failing test, given in its commit message and in a run record,
and continuous integration holds the testbench runs to 90% of the RTL's
lines and of its branches.

One change followed the freeze. Bench run regs failed when a tap write
replaced the update of word 16m after the epoch shadow had taken it,
because the shadow kept the update and epoch m + 1 ran on the replaced
tap (section 3.8). rxd_top_lms now sends such a write to the shadow too.
The tile is unchanged. The record is runs/mutants_seed2.rst.

The outline of rxd_top follows from the tile's starting utilization of 60%
and the floorplan rules of section 7. The following table gives the
derivation.

=====================  =========================================  ================
Quantity               Rule                                       Value
=====================  =========================================  ================
Tile cell area         synthesis with every flop a scan flop      1,909 um2
Tile core              cell area at 60% utilization               3,182 um2
Tile outline (w, h)    section 7.1, sites and rows of the kit     60.48 x 58.32 um
Spine                  busiest cut at 75% of 29.69 tracks a um    48.384 um
Width W                2 w + spine + 2 x 3.456 um                 176.256 um
Height H               8 h + 7 x 8.64 um + 2 x 6.48 um            540.0 um
Die area               W x H                                      95,178 um2
=====================  =========================================  ================

The die area of 95,178 um2 is held as a goal of the top's sign-off
(die_area_um2).

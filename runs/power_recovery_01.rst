==========================================
Power recovery 1: full-load power by cause
==========================================

Release 1.0 (runs/release_1_0.rst, f9c392f) draws 171.9 mW at full load
at TT with the routed delays: 144.0 mW in the 16 tiles and 27.9 mW in the
top. This record breaks that figure down by register class, by unit and by
clock part, and then gives the changes that it led to and their measured
effect.

1. Breakdown of release 1.0
===========================

The breakdown was made by ``make power-breakdown`` on the release 1.0
layouts, whose DEF checksums equal those of runs/release_1_0.rst, with
the activities that check-power (zero delay) and check-power-timed (routed
delays) recorded over the 1,068 cycles of the full-load window. The power
analysis gives every leaf cell its power with each activity, and
scripts/power_breakdown.py sorts the cells:

- a flip-flop by the register that it belongs to;
- a gate by the registers that its output reaches through other gates (a
  gate that reaches registers of more than one unit counts as shared);
- a cell on the clock network by its part (buffers or clock gates).

The timed total is 171.948 mW and the zero-delay total 158.607 mW, as in
the release record. Its output, in rows of 0.05 mW and more, is
runs/excerpts/power_breakdown_1_0.txt.

1.1 Flip-flops
--------------

Flip-flops draw 62.6 mW, of which 53.5 mW are in the tiles. The following
table gives each register class with the share of cycles in which its
clock runs and the share in which its value changes, both averaged over
its bits.

=========  ==========================================  =====  ======  =======  =====
Level      Register class                              Flops  Clock   Changes  mW
=========  ==========================================  =====  ======  =======  =====
rxd_tile   FFE products, sums and tail (edges 3-5)     12096  100%    42.0%    26.22
rxd_tile   word hold, maps, resolution (edges 6-11)     5184  100%    48.3%    10.50
rxd_tile   slicer offsets and points (edges 4-5)        6464  100%    0.1%      7.60
rxd_tile   tile input samples, IIR copy, prefix         1840  100%    47.8%     4.16
rxd_tile   LMS sample signs and correlations            1200  100%    46.0%     2.50
rxd_tile   FFE and DFE taps (edges 2-3)                 1792  100%    0.1%      2.15
rxd_tile   valid bits, enables, reset copies             256  100%    0.0%      0.31
rxd_tile   configuration (lookahead, thresholds)        1296  3.7%    0.0%      0.06
rxd_top    LMS                                          1323  86.4%   26.5%     2.32
rxd_top    spine rows: samples, mode, IIR copy          1088  100%    47.9%     2.25
rxd_top    ADC capture                                   516  100%    49.6%     1.21
rxd_top    spine rows: taps                              768  100%    0.0%      0.92
rxd_top    prefix resolution                             260  100%    49.7%     0.64
rxd_top    symbol output and spine                       260  100%    49.2%     0.60
rxd_top    word tags                                     260  100%    3.6%      0.34
rxd_top    spine rows: prefix maps                       144  100%    47.4%     0.32
rxd_top    IIR state and queue                           346  30.6%   14.1%     0.28
rxd_top    configuration (register file, bus, rows)     1369  0-12%   0.3%      0.12
rxd_top    spine rows: control; clock and reset           66  100%    0-10%     0.08
=========  ==========================================  =====  ======  =======  =====

Three classes are clocked on every valid word but change about once in a
thousand cycles: the slicer offsets and points, the tile's taps and the
spine rows' taps. Together they are 9,024 flip-flops and 10.7 mW, nearly
all of it the internal power of the clock pin. The words of the word hold
(edges 7 to 10) change with every word but move through four registers
each, so three of every four loads only copy a value one stage on.

1.2 Gates by unit
-----------------

Gates draw 84.0 mW. The following table gives each unit's power with the
routed delays and with zero delay, and the rise between them, which is the
power of its glitches.

=========  ===================================  ======  =====  ==========  ======
Level      Unit                                 Cells   mW     Zero delay  Rise
=========  ===================================  ======  =====  ==========  ======
rxd_tile   FFE products                          75296  23.15  20.47       13.1%
rxd_tile   slicers and maps                      44288  15.11  12.41       21.8%
rxd_tile   FFE sums                              14304  11.05   8.22       34.4%
rxd_tile   IIR tail, round and saturate          20960   5.77   4.57       26.4%
rxd_tile   shared by several units                4880   4.53   4.50       0.6%
rxd_tile   input and pipeline buffers            16672   4.14   4.14       0.0%
rxd_tile   LMS correlations                       2800   2.80   1.12       148.9%
rxd_tile   output buffers                         1904   1.42   1.42       0.0%
rxd_tile   scan paths                             6304   0.71   0.71       0.0%
rxd_tile   resolution and symbol map               720   0.42   0.29       44.2%
rxd_top    spine rows                             2916   4.36   4.36       0.0%
rxd_top    LMS accumulators                       6421   3.63   2.78       30.5%
rxd_top    output and unloaded buffers            3059   1.53   1.53       0.0%
rxd_top    ADC capture                            2865   1.38   1.38       0.0%
rxd_top    symbol output                           772   1.10   1.10       0.0%
rxd_top    prefix resolution                      1088   1.02   0.92       11.0%
rxd_top    shared by several units                1579   0.81   0.81       0.2%
rxd_top    IIR state update                       1022   0.50   0.40       26.6%
rxd_top    scan paths, configuration, others      6415   0.61   0.60       3.2%
=========  ===================================  ======  =====  ==========  ======

The tile's configuration logic, clock gate enables and ties (3,600 cells in
the 16 tiles) draw under 0.01 mW.

Glitches add 13.3 mW, 11.4 mW of them in the tiles' FFE, slicers, tail
and LMS correlations. The tile's input and pipeline buffers are mostly
hold buffers: 278 of them in each tile sit on the 91 sample inputs, whose
minimum input delay is 0 (Pianette-RXD specification, section 8.2).

1.3 Clock network
-----------------

The clock network draws 25.3 mW. The following table gives it by part:
internal power of the cells, and switching power of the clock nets, which
is that of their wires and of the clock pins that they drive.

=========  ========================  =====  ========  =========  =====
Level      Part                      Cells  Internal  Switching  mW
=========  ========================  =====  ========  =========  =====
rxd_tile   clock buffers and wires    2496  8.46      11.48      19.95
rxd_tile   clock gates                 224  0.68      0.79       1.47
rxd_top    clock buffers and wires     526  1.46      2.23       3.70
rxd_top    clock gates                 132  0.13      0.09       0.22
=========  ========================  =====  ========  =========  =====

Each tile has 128 leaf buffers (BUFx6f, BUFx8 and BUFx12), which draw
1.01 mW of the tile's 1.25 mW of clock buffers. A leaf whose registers
stop also stops its buffer, so the clock tree follows the register classes
above.

1.4 What the breakdown rules out
--------------------------------

- Scan flip-flop sizes. 1,829 of the 1,883 flops of each tile are already
  SDFHx1.
- Leakage: 0.3 mW in all.
- The ADC capture and the spine rows' samples change with half of their
  bits in each cycle, so they can't be gated further.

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

2. Recoveries
=============

Three rounds of change were made, each built through both layouts and
measured with check-power and check-power-timed before the next. The
first was also judged after the tile's clock tree, with one tile's power
from the workload run on placement wires (scripts/power_stage.tcl): 8.21 mW
for the release 1.0 tile and 7.10 mW for the changed one, which pointed to
a saving of about 17 mW over the 16 tiles.

2.1 Round 1: gates for registers that change seldom
---------------------------------------------------

Cause: the slicer points and offsets and the taps of tiles and rows run
their clocks on every valid word (section 1.1), and the word hold copies
each word from stage to stage.

Change (RTL):

- The tile's taps (edges 2 and 3), the slicer offsets (edge 4) and points
  (edge 5) moved to gates of their own, which pass an edge on a valid word
  whose input differs from the value held. The first word after a reset
  loads them all, because a register that is still unknown never compares
  unequal in a four-state simulation.
- The word hold of edges 7 to 9 became a ring of three registers with a
  slot pointer, so each word is written once and read at edge 10.
- The rows load the taps in use on the first word after the LMS changes
  them, which the LMS signals.

Result: 155.4 mW at full load with the routed delays (141.2 mW at zero
delay), 71.1 mW at partial load and 2.87 mW at idle. Full load missed the
target by 0.7 mW, and idle rose by 0.08 mW. The compare of the 364 point
bits put the point adders on the paths to the gate enables, and the tile
gained 911 SLVT cells, whose leakage raised idle power by 0.26 mW.

2.2 Round 2: flags instead of compares for the sums
---------------------------------------------------

Change (RTL): the offsets and points load after a flag marks that one of
their inputs may have changed (a load of the registers that they are formed
from, a change of the mode bit, a threshold write), and the compares of
their sums are gone.

Result: 154.0 mW at full load, 70.9 mW at partial load, but 3.15 mW at
idle. The tile's SLVT count fell back to 1,479, but the idle breakdown
showed the free-running clock branch of each tile two buffers deeper than
in release 1.0 (the tree builder matches it to the deeper gated branches),
which added 0.27 mW at idle.

2.3 Round 3: idle clock and leakage
-----------------------------------

Changes:

- RTL: the valid bits and the copy flags of each tile moved from the
  free-running branch behind the entry gate, since they hold while no word
  is in the tile.
- Layout: the ECO stage of both levels swaps every SLVT cell whose paths
  keep 15 ps of setup slack to its LVT twin of the same footprint
  (recover_slvt in flow/common/closing.tcl), as the datasheet asks SLVT
  only where a path needs it. In the tile 1,174 of 1,549 SLVT cells were
  swapped, in the top 1,545 of 1,851.
- Layout: the tile keeps the outline of the RTL freeze (60.48 by 58.32 um),
  so that the top's outline goal holds. The derived outline had grown by
  one column of the top's grid with the new cells. The starting
  utilization is 59.2%.

Result: 153.05 mW at full load, 70.57 mW at partial load and 2.26 mW at
idle. Leakage at idle fell from 0.46 mW to about 0.2 mW.

2.4 What was left
-----------------

Glitches now add 11.0% at full load (8.4% in release 1.0), mostly in the
ring's read multiplexer, the FFE sums and the LMS correlations. The hold
buffers on the tile's sample inputs (about 280 in each tile), which the
minimum input delay of 0 causes, were left as they are.

3. Breakdown after the recovery
===============================

``make power-breakdown`` was run again on the layouts of commit b03cf38,
whose DEF checksums are those of the release 1.1 run (runs/release_1_1.rst).
Its output is runs/excerpts/power_breakdown_1_1.txt. The following table
gives full-load power with the routed delays by level and group.

=========  ==============  ===========  ===========  ======
Level      Group           Release 1.0  Release 1.1  Change
=========  ==============  ===========  ===========  ======
rxd_tile   sequential      53.50        41.21        -12.29
rxd_tile   combinational   69.10        69.32        +0.22
rxd_tile   clock network   21.42        16.56        -4.86
rxd_top    sequential      9.08         8.29         -0.79
rxd_top    combinational   14.94        14.27        -0.67
rxd_top    clock network   3.92         3.40         -0.52
both       total           171.95       153.05       -18.90
=========  ==============  ===========  ===========  ======

The following table gives the register classes that changed. The clock
columns give the share of cycles in which the class's clock runs.

=========  =====================================  =====  =====  ======  ======
Level      Register class                         Clock  Clock  mW      mW
                                                  1.0    1.1    1.0     1.1
=========  =====================================  =====  =====  ======  ======
rxd_tile   slicer offsets and points              100%   0.5%   7.60    0.06
rxd_tile   FFE and DFE taps                       100%   1.5%   2.15    0.04
rxd_tile   word hold, maps, resolution            100%   61.7%  10.50   7.42
rxd_top    spine rows: taps                       100%   6.3%   0.92    0.06
=========  =====================================  =====  =====  ======  ======

The tile's combinational power rose by 0.22 mW. The largest changes by
unit were the input and pipeline logic, which now holds the ring's read
multiplexer (4.14 to 5.75 mW, 1.21 mW of it glitches), and the gates shared
by several units (4.53 to 2.69 mW). The other units moved by less than
0.6 mW each. How much of the change comes from the SLVT recovery and how
much from the new logic was not separated.

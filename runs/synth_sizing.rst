==========================================
rxd_tile sizing run: FFE_TAPS
==========================================

1. Purpose
==========

The datasheet sets ``FFE_TAPS`` once, after the first synthesis of rxd_tile,
to the value from 6 to 10 whose cell count comes nearest 25,000. This run
synthesized the tile at each of the five values with the project's synthesis
settings and the functional constraints, at the SS corner.

2. Runs
=======

Each value was synthesized from a copy of the package in a scratch folder, so
the repository's package was not touched. The following table gives the
conditions of the runs.

=============  ===============================================================
Item           Value
=============  ===============================================================
RTL            rxd_tile at commit e6e19e9
Scripts        commit c2d0278
Corner         SS, 0.63 V, 100 C, functional SDC, 1000 ps
Libraries      RVT flops and clock gates, LVT logic, SLVT at a leakage price
Threads        4
=============  ===============================================================

The runs were made by this command, from the root of the checkout.

::

    for taps in 6 7 8 9 10; do
      dir=build/dev_synth/taps_$taps
      mkdir -p $dir
      sed "s/localparam int FFE_TAPS *= [0-9]*;/localparam int FFE_TAPS      = $taps;/" \
        rtl/rxd_pkg.sv > $dir/rxd_pkg.sv
      make synth-tile TILE_DIR=$dir PACKAGE=$dir/rxd_pkg.sv
    done

Each run took about 5 s. The counts come from ``synth_counts.txt`` in each
folder, for example at 10 taps:

::

    cells           12050
    flops            1883
    clock_gates        14
    buffers            23
    inverters        2582
    RVT              1897
    LVT              9981
    SLVT              172
    worst_slack  -52.7092

3. Results
==========

The following table gives the figures of each run. The estimated slack is that
of the synthesis layout estimate (wires, clock tree and port buffers), and the
ideal slack is the worst setup slack at ideal clocks with wires by fan-out.

=====  ======  =====  ====  ===========  ==============  ==========
Taps   Cells   Flops  SLVT  Area (um2)   Estimate (ps)   Ideal (ps)
=====  ======  =====  ====  ===========  ==============  ==========
6      9,358   1,551  98    1,392        +7              -31.8
7      10,024  1,633  166   1,490        +3              -52.2
8      10,779  1,715  144   1,590        +8              -65.6
9      11,248  1,801  155   1,669        +2              -45.3
10     12,050  1,883  172   1,770        +1              -52.7
=====  ======  =====  ====  ===========  ==============  ==========

Each tap adds about 670 cells, most of them in the four 7 by 8 bit products
and their adder tree. 10 taps comes nearest 25,000, and the package already
holds ``FFE_TAPS = 10``, so no change follows from this run.

4. Cause of the gap
===================

The tile estimate of 25,000 cells assumed 14.7 cells a flop and about
0.10 um2 a logic cell. At 10 taps synthesis gives 6.4 cells a flop at
0.15 um2 a cell on average, because the products and their sums map onto
full adders (1,917 FAx1 cells) rather than onto gates of two inputs. The tile
is therefore about half its planned size even at the largest accepted value. The floorplan estimate is replaced by these
figures, as the following table shows.

======================  ================  ====================
Figure                  Estimate          Synthesis, 10 taps
======================  ================  ====================
Cells                   25,000            12,050
Flops                   1,700             1,883
Cell area (um2)         2,950             1,770
======================  ================  ====================

With rxd_top at 20,598 cells of its own, the block comes to about 213,400
cells before layout, against the planned 414,000. SLVT is 172 cells of the
tile and 279 of the top, 1.4% of both levels with the 16 tiles counted.

5. Not checked
==============

The counts are those of the synthesized netlists. Layout adds port and repair
buffers, the clock tree, hold cells and the scan swap, which are not in these
figures. Only the 10-tap netlist was proved equal to its RTL. The slacks rest
on the synthesis estimate alone and were not confirmed by placement.

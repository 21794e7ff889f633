=============================================
Further DRC draws on the layouts of release 5
=============================================

1. Runs
=======

The drc check of the top's sign-off reads 195 of the die's 972 windows of
about 10 um, and that of the tile 36 of its 42. Release run 5 made only
the default draw of each, clean. To check more of the final GDS, the drc
check alone was run with other draws on the build folder of release run 5
(commit cf88e31), in five batches of three top draws side by side at 4
jobs each, and three tile draws at 3 jobs:

::

    signoff run signoff/rxd_top.toml  --only drc --seed N -j 4 --out DIR    (N = 2 to 16)
    signoff run signoff/rxd_tile.toml --only drc --seed N -j 3 --out DIR    (N = 2 and 3)

Every draw passed. The top draws took 2,937 to 3,862 s each, with 195,962
to 203,395 markers a draw in the 15 rules that stock blocks break too,
which sign-off does not judge. The tile draws took 672 and 719 s, with
7,672 and 7,725 such markers in 9 rules. A fourth tile draw (seed 4) was
stopped unfinished, because the first three already reached every window.

2. Windows reached
==================

scripts/drc_windows.py tells the windows of each draw apart by the
position of the clipped layout in each window's GDS:

::

    scripts/drc_windows.py --width 176.256 --height 540 --columns 18 --rows 54 DIR...
    scripts/drc_windows.py --width 60.48 --height 58.32 --columns 7 --rows 6 DIR...

The following table gives how far the draws reach, counting the release
run's own draw.

==========================================  =======  =========  =====
Layout                                      Draws    Checked    Of
==========================================  =======  =========  =====
rxd_tile, whole die                         3        42         42
rxd_top, whole die                          16       739        972
rxd_top, columns 6 to 11, over the spine    16       316        324
rxd_top, columns 0 to 5 and 12 to 17        16       423        648
==========================================  =======  =========  =====

The first four top draws reached 406 windows, the first seven 533 and the
first thirteen 692. 31 windows are in all sixteen.

3. Not checked
==============

233 windows of the merged top GDS were in no draw, 225 of them over the
tiles. Those hold the tile's GDS, which the tile's draws checked whole,
and the top's wires and supply grid above it. The 8 left over the spine
were not checked on this layout.

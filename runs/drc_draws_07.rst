========================================================
Further DRC draws on the layouts of release runs 7 and 8
========================================================

The 22 draws of the top's drc check on the layouts of release runs 5 and 6
(runs/drc_draws_06.rst) left 159 of the die's 972 windows unchecked. The
layouts of release run 7 gave the same sign-off figures and the same
default draw of 195 windows (runs/release_07.rst), and those of release
run 8 equal them (runs/release_08.rst), so the draws below, made on the
build folders of release runs 7 and 8, add to those lists.

Further draws reach few new windows, because sign-off draws the spine's
windows far more often than those over the tiles. Seed 23 was run whole
and added 7. The draws of seeds 24 to 53 were then started one at a time
on one job, and each was stopped once its 195 windows had been clipped,
which takes about four minutes. No DRC result was taken from those
stopped draws. Their window lists (scripts/drc_windows.py --write) gave
from 0 to 17 new windows each, and the seeds with the most were run whole,
two to four side by side at 2 or 3 jobs each:

::

    signoff run signoff/rxd_top.toml --only drc --seed N -j 3 --out DIR

The following table gives the whole draws. Each passed, with 195,195 to
202,978 markers a draw in the 15 rules that stock blocks break too, which
sign-off does not judge.

======  ========  ===========  ============
Seed    Jobs      Time (s)     New windows
======  ========  ===========  ============
23      2         3,268        7
25      3         2,524        17
37      3         2,539        11
30      3         2,387        13
33      3         2,416        8
31      2         3,450        8
41      3         2,337        8
36      3         2,314        8
27      3         2,573        7
40      2         3,923        5
35      2         4,003        5
53      3         2,673        4
26      3         2,670        4
52      3         2,649        4
28      3         2,645        3
44      3         2,084        3
46      3         2,068        3
45      3         2,068        3
50      3         2,058        3
======  ========  ===========  ============

The new windows of a seed are those that no earlier draw in the table, nor
any of the 22 draws before, had reached.

The windows of each draw are in runs/drc_windows/rxd_top_seed_N.txt. The
following table gives how far all draws reach.

==========================================  =======  =========  =====
Layout                                      Draws    Checked    Of
==========================================  =======  =========  =====
rxd_top, whole die                          41       937        972
rxd_top, columns 6 to 11, over the spine    41       324        324
rxd_top, columns 0 to 5 and 12 to 17        41       613        648
==========================================  =======  =========  =====

Every window over the spine has now been checked, clean. 35 windows of the
merged top GDS, all over the tiles, were in no draw. Three draws of the
tile reached all of its 42 windows, clean, so in those 35 windows only the
top's own wires and grid above the tiles went unchecked. The screens of
seeds 24 to 53 showed that further seeds among them reach at most 2 of
them each.

=============================================
Further DRC draws on the layouts of release 6
=============================================

The layouts of release run 6 equal those of release run 5 (runs/release_06.rst),
so the draws of runs/drc_draws_05.rst hold for them. Six more draws of the
top's drc check were run on the build folder of release run 6, three side by
side at 3 or 4 jobs each:

::

    signoff run signoff/rxd_top.toml --only drc --seed N -j 3 --out DIR    (N = 17 to 22)

Every draw passed, in 3,519 to 5,022 s each, with 194,185 to 201,145 markers a
draw in the 15 rules that stock blocks break too, which sign-off does not
judge.

The windows of each draw are now kept as lists in runs/drc_windows/, written
by ``scripts/drc_windows.py --write DIR``, which also reads such lists back.
The lists of the release draw and of seeds 2 to 16 were written again from
draws started on the same layout and stopped once all 195 windows were
clipped. No DRC result was taken from those stopped draws. Together they give
739 windows and 31 windows in all sixteen, as the earlier record found, so the
lists match the draws that were checked.

The following table gives how far the 22 draws reach.

==========================================  =======  =========  =====
Layout                                      Draws    Checked    Of
==========================================  =======  =========  =====
rxd_top, whole die                          22       813        972
rxd_top, columns 6 to 11, over the spine    22       322        324
rxd_top, columns 0 to 5 and 12 to 17        22       491        648
==========================================  =======  =========  =====

159 windows of the merged top GDS were in no draw, 157 of them over the tiles,
where the tile's own GDS was checked whole, and 2 over the spine.

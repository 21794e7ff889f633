==========================================
Release run 1: sign-off and hand-off
==========================================

1. Run
======

``make signoff`` was run once in a fresh clone of commit 858fa7f, with an
empty build folder, an empty HOME and 15 cores. It rebuilt both levels from
the RTL to GDS, ran the whole sign-off of rxd_tile and then of rxd_top, ran
the project's own checks on the final layouts and wrote the hand-off into
build/handoff/ for the first time. It took 4,053 s (68 minutes). This is the
first whole sign-off of the top since the saturation run was extended
(commit ea021fc), so the bench, gate simulation, coverage and mutant checks
of both levels now ran in whole runs with that phase in.

2. Sign-off
===========

Both levels ended SIGNOFF PASS, rxd_tile with 27 checks passed and rxd_top
with 30. The longest checks of the top were drc (2,494 s), mutants
(1,625 s) and ir (1,194 s), and the tile's whole run took 758 s. The
verdict lines are in runs/excerpts/release_01_signoff.txt:

::

    figures: ... power_mw=5.7992 period_ns=1 setup_slack_ns=0.034438 hold_slack_ns=0.012993 ...
    SIGNOFF PASS rxd_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults
    PASS  record       17 of 17 items passed, 0 s
    figures: ... power_mw=111.13 period_ns=1 setup_slack_ns=0.040321 hold_slack_ns=0.014099 ...
    SIGNOFF PASS rxd_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The following table compares the main figures with those of the runs that
were signed off before (tile route run 1 and top route run 1).

======================================  ===================  ===================
Figure                                  Before               Release run 1
======================================  ===================  ===================
Setup slack at SS, tile / top (ps)      +34.4 / +40.3        +34.4 / +40.3
Hold slack at FF, tile / top (ps)       +13.0 / +14.1        +13.0 / +14.1
Flat setup at SS, hold at FF (ps)       +29.2 / +12.8        +29.2 / +12.8
core_clk skew, SS (ps)                  37.2                 37.2
Insertion, core_clk / cfg_clk, SS (ps)  485.5 / 479.8        485.5 / 479.8
Power, full / partial / idle (mW)       156.6 / 69.0 / 2.56  156.6 / 69.0 / 2.56
Idle and partial against full           1.6% / 44.0%         1.6% / 44.0%
Gated flops, SLVT share                 98.99%, 8.59%        98.99%, 8.59%
Utilization, tile placed / top          61.13% / 66.27%      61.13% / 66.27%
Scan chains shifted, tile / top         10 / 184             10 / 184
======================================  ===================  ===================

Every figure came out the same, because every stage repeats exactly at its
fixed thread count.

3. Hand-off
===========

``make handoff`` took under a minute. The top's timing views took 10 to
12 s a corner and the resolved constraints 2 to 5 s a level and mode. The
following lines are from build/handoff/MANIFEST.txt.

::

    # rxd_top hand-off, commit 858fa7f
       133277194  eaf7b300875ebb2da25ea80f5b49877d  rxd_top.gds
        20068950  2437f31549b1fdfda2947abebb2b6127  rxd_tile.gds
          163168  0e836c4c426acef4fd6ce5138f40e620  rxd_top.lef
         2877766  ece82f9a40b2adce80a8fcb5d3108bb1  rxd_top_ss.lib
        41608750  6826997f819754f7f477689cfa579d55  rxd_top.v
        98215072  2bdafe1c505a4d2ee95ef7eb13a22657  rxd_top.spef
          464074  bcc3445647940c4d9b349ca774051532  rxd_top_func.sdc

Every file except the two GDS files has the same MD5 as the hand-off
written from the working build of commit 858fa7f. The GDS files differ only
in the date fields of their library and structure records.

The top's views carry 1,060 pins. Writing them gave three warnings: path
exceptions with -to are left out of a view (the two-cycle paths of the
AXI4-Lite handshake outputs, which the integration notes hand to the chip's
constraints), and two notes that a view cannot know which pins switch
together (the tiles' tied scan_en and prefix inputs).

The hand-off netlist, parasitics and constraints of rxd_top, read with the
kit's SS libraries and rxd_tile_ss.lib in a plain timing session, gave
setup +30.9 ps and hold +40.2 ps at SS, the same as the flow's own final SS
report (build/rxd_top/reports/6_final_ss_slack.txt). Sign-off's own run gives
+40.3 ps on the same layout.

4. Further DRC draws
====================

The top's drc check reads 195 of the die's 972 windows of about 10 um, and
the default draw was the same in release run 1 as in top route run 1. To
check more of the merged GDS, the drc check alone was run fifteen more times
on the release run's layout with other draws, in five batches of three
side by side at 5 jobs each:

::

    signoff run signoff/rxd_top.toml --only drc --seed N -j 5 --out DIR    (N = 2 to 16)

Each took 43 to 51 minutes (47 to 48 for seeds 14 to 16) and passed, with no marker outside the rules
that stock blocks break too (196,945 to 202,656 such markers a draw, not
judged). Seeds 11 to 16 ran from commits 7130652 and fd36aa0, after the
release, on the same build folder. scripts/drc_windows.py tells the windows of each draw apart by the
position of the clipped layout in each window's GDS:

::

    scripts/drc_windows.py --width 176.256 --height 540 --columns 18 --rows 54 DIR...

The following table gives how far the sixteen draws reach.

==========================================  =========  =======
Windows                                     Checked    Of
==========================================  =========  =======
Whole die                                   732        972
Columns 6 to 11 of 18, over the spine       317        324
Columns 0 to 5 and 12 to 17, over tiles     415        648
==========================================  =========  =======

32 windows are in all sixteen draws. The first four reached 407, the
first seven 529, the first ten 622 and the first thirteen 686, so further
draws add less each time, and the draw favours the spine. Columns 6 and 11
also take the tiles' inner edges. The outer columns hold the tiles and the
top's M6 and M7 over them.

The tile's drc check reads 36 of its 42 windows. It was run alone three
more times on the release run's tile with seeds 2, 3 and 4, at 4 jobs each
(8 minutes each), and passed each time with 7,422 to 7,753 markers in the 9
stock rules. With the windows counted in 7 columns and 6 rows, the four
draws of the tile reach all 42 windows, so the tile's GDS is checked whole:

::

    scripts/drc_windows.py --width 60.48 --height 58.32 --columns 7 --rows 6 DIR...

5. Not checked
==============

The hand-off views were not read back into a chip-level floorplan, and the
top's timing views were not compared arc by arc with flat timing. 240 of
the top's 972 DRC windows were in none of the sixteen draws, 233 of them
over the tiles.

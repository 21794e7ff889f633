==========================================
Release run 1.2
==========================================

1. Run
======

``make signoff`` was run in a fresh clone of commit 543b5f2 with an empty
build folder and an empty HOME, with only PATH, FLOW_HOME, PDK_ROOT and
PYTHON_EXE set. It rebuilt both levels to GDS, signed off both levels at
the release bars, ran the project's checks on the final layouts and wrote
the hand-off. It ended with exit 0 after 2,411 s (40 minutes) on 15 cores,
with the thread counts of release 1.1. The machine was faster than that of
release 1.1, whose run took 105 minutes.

Release 1.2 changes the top's layout only. The tile, its RTL and the
top's RTL are those of release 1.1, and the tile's final DEF is the same
file.

2. Router markers and overflow
==============================

Before this release the top's route and ECO stages counted the detailed
router's markers whose sources were only the VDD and VSS nets apart, and
did not stop on them. The count was meant for spacing faults between the
M8 and M9 straps of an earlier grid, which commit 5a8c8a6 had removed, but
it covered every layer, rule and kind of marker, shorts included. Commit
c9e55fc removes it. Every stage that reads router markers now counts them
all and stops on any, at both levels, and prints how many name only VDD
and VSS. The same reading found that the top's global route wrote its
congestion report without reading it, where the tile's stops on any
overflowing gcell edge. The top's now stops too.

The release 1.1 layouts were built again at commit 5636395 with these
counts printed. The tile's final DEF and the top's final DEF have the
checksums of runs/release_1_1.rst, so the counts below are those of the
release layouts. The following table gives the counts of both layouts.

==================================  ==================  ==================
Count                               Release 1.1         Release 1.2
==================================  ==================  ==================
rxd_tile route, markers (supply)    0 (0)               0 (0)
rxd_tile ECO, markers (supply)      0 (0)               0 (0)
rxd_top route, markers (supply)     0 (0)               0 (0)
rxd_top ECO, markers (supply)       0 (0)               0 (0)
rxd_top global route, overflow      68 gcell edges      0
rxd_tile global route, overflow     0                   0
==================================  ==================  ==================

No supply marker stood in the release layouts, so the exemption had hidden
nothing there. The top's overflow had not been seen, because no stage read
it. The detailed router had cleared it with no marker, which the sign-off
of release 1.1 confirms.

3. Cause of the overflow and its fix
====================================

The 68 overflowing edges of the release 1.1 top lay in two places. One
was a band across the spine just south of the centre zone (y 252 to
255 um), with too many vertical wires entering the zone. The other was
the zone's east edge beside the channel between tiles 7 and 9 (x 111 to
113 um, y 265 to 274 um), with too many horizontal wires. Most of the
1,053 nets through them joined registers of u_lms, u_iir, u_tags or
u_prefix to cells outside the zone, combinational cells and the buffers
of the scan enable tree. Flat synthesis gives combinational cells no unit
name, so no zone pattern took them. They stood round the zone's edges and
in the channels between rows 3 and 4 (1,199 um2 of free cells in all at
the first placement), and every net between them and their registers
crossed the zone's edge.

Commit bc4f5a4 lets each free cell join the zone that all its zoned
neighbours share, round by round from the registers outwards, over nets
of up to 16 pins. Cells between two zones stay free. 12,005 cells joined a
zone and 1,522 stayed free. The centre zone grew from 852.6 to 1,490.3 um2
(y 245.2 to 294.8 um, formerly 254.9 to 285.1 um), and row 4's zone gave
way to it. The first routes of the global router overflowed by 1,319
tracks on 1,000 edges, against 9,450 tracks on 5,975 edges, and the global
route ended with none. Wire length fell from 846,498 to 778,257 um.

The following table gives the top's slack in ps at each stage. Setup is at
SS, hold at FF.

===========  ===============  ===============  ===============  ===============
Stage        Setup, 1.1       Setup, 1.2       Hold, 1.1        Hold, 1.2
===========  ===============  ===============  ===============  ===============
placement    +28.3            +11.9            +9.8             +14.1
tree         +13.8            +5.4             +10.0            +10.0
global       +8.6             +34.4            +13.0            +12.1
routed       +36.5            +46.0            +12.1            +9.7
ECO, final   +12.2            +15.3            +14.0            +13.9
sign-off     +20.5            +20.7            +13.6            +13.8
===========  ===============  ===============  ===============  ===============

The first whole run, of commit bc4f5a4, passed every check of both levels
but the top's record check, since the wire length had moved by 8.1%
against its 2% tolerance. Commit 543b5f2 writes the top's figures again
from that run's layouts, which this run rebuilt unchanged.

4. Verdicts
===========

The following lines are the verdicts of the two sign-off runs.

::

    SIGNOFF PASS rxd_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS rxd_top: 31 passed; not applicable: frozen, antenna, rebuilt

The twelve faults of the design review were planted and caught in the
top's run, and the goals check passed the outline goal.

5. Layouts
==========

The following table gives the checksums of the final layouts. The DEF
checksum leaves out the lines that start with # and the DATE line.

========  ================================  ================================
Level     DEF MD5                           GDS MD5 (hand-off)
========  ================================  ================================
rxd_tile  9b5db7d5728437066d39cde562b90125  e64c5bef40d23fbf1987de041179ac69
rxd_top   9591c31094088c4ca35972961d4ea618  125a7dbaa0f93aa2d7bf5286e434691f
========  ================================  ================================

The tile's DEF equals that of release 1.1. The top's DEF equals that of
the first run of bc4f5a4.

6. Before and after
===================

The following table gives the figures that changed, and those that the
README states, for release 1.1 and release 1.2. Power is at TT with the
routed delays.

=======================================  ==============  =================  =================
Figure                                   Target          Release 1.1        Release 1.2
=======================================  ==============  =================  =================
Full-load power                          154.7 mW        153.1 mW           152.2 mW
Partial-load power, ratio                76.2 mW, 55%    70.6 mW, 46.1%     70.3 mW, 46.2%
Idle power, ratio                        2.79 mW, 15%    2.26 mW, 1.5%      2.67 mW, 1.8%
Setup slack at SS, tile / top            0 ps            +9.5 / +20.5 ps    +9.5 / +20.7 ps
Hold slack at FF, tile / top             0 ps            +12.9 / +13.6 ps   +12.9 / +13.8 ps
Setup and hold, flat, func               0 ps            +12.2, +13.8 ps    +14.1, +13.8 ps
core_clk skew across the hierarchy       100 ps          27.5 ps            52.2 ps
Insertion, core_clk / through cfg_clk    595 / 714 ps    486.2 / 482.6 ps   504.6 / 478.9 ps
Static drop, tile (worst rail)           1.0%            0.35%              0.35%
Static drop, top (VDD / VSS)             2.0%            1.64% / 1.41%      1.70% / 1.49%
Placed cells, tile / top own             n/a             14,228 / 33,307    14,228 / 32,902
Placed cells, both levels                about 414,000   260,955            260,550
Utilization, tile start / tile / top     70%             59.8/62.2/66.4%    59.8/62.2/66.5%
Gated flops                              95%             99.36%             99.36%
SLVT share of all cells                  32%             2.58%              2.55%
Mutants, top (all, control)              26/30, 14/20    28/30, 18/20       28/30, 18/20
Lines and branches covered, top          90%, 90%        100%, 99.01%       100%, 99.01%
Scan chains traced, tile / top           all             10/10, 184/184     10/10, 184/184
Four-state unknowns after reset          0               0 (8 runs)         0 (8 runs)
Top wire length                          n/a             846,498 um         778,257 um
Top clock buffers                        n/a             479                824
=======================================  ==============  =================  =================

7. What it costs
================

The top's own power at full load fell from 25.96 to 24.97 mW with the
shorter wires, but idle power rose by 0.41 mW to 2.67 mW, which is 0.12 mW
below the limit of release 1.0's 2.79 mW. Of the 2.67 mW the top draws
1.94 mW and the tiles 0.73 mW. The top's tree now has 824 buffers, with
551 leaves against 390, because the centre's registers stand among their
logic over a zone 1.75 times larger, and each leaf reaches fewer
registers. The tree runs at idle, so it is the likely cause of the rise. The skew across the
hierarchy rose from 27.5 to 52.2 ps at SS, between a tile register of
u_tile_7 (473.2 ps) and one of u_tile_11 (525.4 ps), within its 100 ps
limit. Neither was worked on further.

The top's drop at the south end of the spine (1.70% on VDD at 110.8,
5.7 um) stands where it stood in releases 1.0 and 1.1, and signoff/pending
keeps its row.

8. Scripts of the earlier layout
================================

The flow holds no ECO script, metal patch or hand edit that names a cell
or net of a layout, so the new layout left none unneeded. The fault
patches that the top's faults check plants apply to the RTL and were all
planted in this run.

9. Not checked
==============

No DRC was run beyond sign-off's own windows. The idle rise was not
measured by clock part, and no tree setting was tried against it.

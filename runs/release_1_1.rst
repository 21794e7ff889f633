==========================================
Release run 1.1
==========================================

1. Run
======

``make signoff`` was run in a fresh clone of commit 5636395 with an empty
build folder and an empty HOME, with only PATH, FLOW_HOME, PDK_ROOT and
PYTHON_EXE set, as for release 1.0. It rebuilt both levels to GDS, signed
off both levels at the release bars, ran the project's checks on the final
layouts and wrote the hand-off. It ended with exit 0 after 6,310 s
(105 minutes) on 15 cores.

The thread counts are those of release 1.0: 8 for each layout stage, 4 for
synthesis, the simulations and the power analysis, and 8 for each sign-off
run.

A first run, of commit b03cf38, rebuilt both layouts with the DEF
checksums of section 3 and signed off rxd_tile, but rxd_top's faults check
stopped at fault DR-2, whose patch no longer applied to the rows' new
reset block (``ERROR faults 11 of 12 items passed``). Commit 5636395 renews
that patch and changes nothing else that the build reads. In that first
run the top's other 30 checks passed with the figures of section 4.

Release 1.1 holds the power recovery of runs/power_recovery_01.rst: gates
for the registers that change seldom, the ring of the word hold, the SLVT
recovery of the ECO stage and the tile outline of the RTL freeze. The
sign-off figures of both levels were recorded in runs/signoff.csv from the
same layouts in the working tree before these runs.

2. Verdicts
===========

The following lines are the verdicts of the two sign-off runs.

::

    SIGNOFF PASS rxd_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS rxd_top: 31 passed; not applicable: frozen, antenna, rebuilt

The twelve faults of the design review were planted and caught in the
top's run, and the goals check passed the outline goal (95,178 um2, at
most 95,178.3).

3. Layouts
==========

The following table gives the checksums of the final layouts. The DEF
checksum leaves out the lines that start with # and the DATE line.

========  ================================  ================================
Level     DEF MD5                           GDS MD5 (hand-off)
========  ================================  ================================
rxd_tile  9b5db7d5728437066d39cde562b90125  a2523939d6c6fbbff71005b729067635
rxd_top   fc7c57a13590ebea572c588d07b5686b  e18794d98779dd2a7db0698ad5babd88
========  ================================  ================================

Both DEF files equal those of the first run and of the layouts in the
working tree on which the figures were recorded. The project's checks of
this run printed the figures of section 4 (for example 153.054 mW at full
load, gated flops 99.36%, SLVT 2.58%, flat setup +12.2 ps).

4. Before and after
===================

The following table gives every target of release 1.0 with the figures of
release 1.0 and of release 1.1. Power is at TT with the routed delays.

=======================================  ==============  =================  =================
Figure                                   Target          Release 1.0        Release 1.1
=======================================  ==============  =================  =================
Full-load power                          154.7 mW        171.9 mW           153.1 mW
Partial-load power, ratio                76.2 mW, 55%    76.2 mW, 44.3%     70.6 mW, 46.1%
Idle power, ratio                        2.79 mW, 15%    2.79 mW, 1.6%      2.26 mW, 1.5%
Setup slack at SS, tile / top            0 ps            +29.7 / +42.7 ps   +9.5 / +20.5 ps
Hold slack at FF, tile / top             0 ps            +14.2 / +12.9 ps   +12.9 / +13.6 ps
Static drop, tile (VDD / VSS)            1.0%            0.34% / 0.35%      0.35% (worst rail)
Static drop, top (VDD / VSS)             2.0%            1.89% / 1.95%      1.64% / 1.41%
Die area of rxd_top                      95,178 um2      95,178 um2         95,178 um2
Synthesized cells, tile / top own        50,000/28,000   12,038 / 20,083    12,174 / 20,078
Placed cells, tile / top own             n/a             14,036 / 33,195    14,228 / 33,307
Mutants, tile (all, control)             26/30, 14/20    28/30, 18/20       26/30, 14/20
Mutants, top (all, control)              26/30, 14/20    29/30, 20/20       28/30, 18/20
Lines and branches covered, top          90%, 90%        100%, 98.97%       100%, 99.01%
Setup and hold, flat, func               0 ps            +24.4, +13.1 ps    +12.2, +13.8 ps
core_clk skew across the hierarchy       100 ps          45.6 ps            27.5 ps
Insertion, core_clk / through cfg_clk    595 / 714 ps    500.7 / 488.5 ps   486.2 / 482.6 ps
Gated flops                              95%             98.99%             99.36%
SLVT share of all cells                  32%             10.20%             2.58%
Utilization, tile start / tile / top     70%             58.8/61.1/66.3%    59.8/62.2/66.4%
Scan chains traced, tile / top           all             10/10, 184/184     10/10, 184/184
Four-state unknowns after reset          0               0 (8 runs)         0 (8 runs)
=======================================  ==============  =================  =================

The following table gives the power at full load by level and group, in
mW. The breakdown by register class and unit is in
runs/power_recovery_01.rst, section 3.

=========  ==============  ===========  ===========
Level      Group           Release 1.0  Release 1.1
=========  ==============  ===========  ===========
rxd_tile   sequential      53.50        41.21
rxd_tile   combinational   69.10        69.32
rxd_tile   clock network   21.42        16.56
rxd_top    sequential      9.08         8.29
rxd_top    combinational   14.94        14.27
rxd_top    clock network   3.92         3.40
both       leakage         0.29         0.19
=========  ==============  ===========  ===========

5. What it costs
================

The recovery cost signed-off setup slack: 20.2 ps in the tile and 22.2 ps
in the top. The tile's worst path now runs from the tap inputs
(ffe_tap_in) through the compare to the enable of the tap gate. The tile
gained 136 synthesized cells and 192 placed cells.

Sign-off's mutant check of the tile kept ten survivors, all on the new
gates and their flags, and four more than in release 1.0, at its bar of
26 of 30 and 14 of 20. Nine of them fail ``make check-lockstep``, which
checks the new gates' edges from the ports; the tenth (the copy force flag
reset to 1) only shows in four-state runs. The top kept four survivors:
u_row_2.entry_q stuck at 1 in reset (known from release 1.0),
u_slicer.point_e5[137] of one tile stuck at 0, and two on the tile's new
flags, which fail ``make check-lockstep``.

6. Static drop at the south end
===============================

The top's drop of release 1.0 (1.95% on VSS) and of release 1.1 (1.64% on
VDD) lies at the same place, at the south end of the spine below the
first bump row (110.9, 9.5 um). The layouts of release run 8 were built
again (commit 99d3380, DEF checksums of runs/release_07.rst) and signed
off again at both levels, which gives 1.54% on VDD at (110.3, 5.7 um) and
1.64% on VSS at the spine centre. The three layouts share the grid (equal
SPECIALNETS), the bumps, the tile abstract's supply pins and nearly the
same tile power (5.80, 5.84 and 5.00 mW).

The following table gives the worst VSS drop in mV in the 10 um bins at
the south end, from sign-off's voltage reports.

===========  ============  =============  =============
Run          x 90 to 100   x 100 to 110   x 110 to 120
===========  ============  =============  =============
release 8    7.1           9.4            9.4
release 1.0  6.9           13.5           13.7
release 1.1  7.0           9.8            9.9
===========  ============  =============  =============

The rise is local to x 100 to 120 um, y 0 to 10 um. There release 1.0 put
three BUFx12 clock leaves of the capture registers within 5 um of each
other (x 107 to 112 um, y 3 to 4 um), and larger slew buffers (BUFx10,
BUFx12f) on the ``adc_`` inputs, where release 8 spread the leaves over 12 um
with smaller buffers (BUFx4, BUFx6f). The summed cell power of the bin
differs by only 5% (0.394 against 0.415 mW), which points to the crowding
of large drivers on the same rails rather than to the total. Release 1.1
also has three BUFx12 clock buffers at x 108 to 112 um, with slew buffers
of BUFx4 to BUFx10, and its tiles draw 14% less. No change was made at the
south end itself, so the item stays listed in signoff/pending.

7. Hand-off
===========

The run's last step wrote the hand-off again, with its MANIFEST.txt
naming commit 5636395.

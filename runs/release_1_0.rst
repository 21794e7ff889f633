==========================================
Release run 1.0
==========================================

1. Run
======

``make signoff`` was run in a fresh clone of commit f9c392f with an empty
build folder and an empty HOME, with only PATH, FLOW_HOME, PDK_ROOT and
PYTHON_EXE set. It rebuilt both levels to GDS, ran the whole sign-off of
rxd_tile and then of rxd_top at the release bars, ran the project's checks
on the final layouts and wrote the hand-off. It ended with exit 0 after
6,096 s (102 minutes) on 15 cores. For 19 minutes of it, four cores ran a
CI run of the same commit, which passed 11 of 11 steps in 1,159 s.

The thread counts are fixed by the makefiles: 8 for each layout stage, 4
for synthesis, the simulations and the power analysis, and 8 for each
sign-off run (SIGNOFF_CORES). The three timed power runs go side by side
with 4 threads each.

Commit f9c392f holds three changes since release run 8: the outline goal
of rxd_top in the locked limits, the tile's comparison points as one packed
register with a routability-driven tile placement (runs/rtl_pairing_01.rst),
and the timed power figures (check-power-timed). The sign-off figures of
both levels were recorded in runs/signoff.csv from whole runs of the same
layouts in the working tree before this run.

2. Verdicts
===========

The following lines are the verdicts of the two sign-off runs.

::

    SIGNOFF PASS rxd_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS rxd_top: 31 passed; not applicable: frozen, antenna, rebuilt

The top's goals check passed the outline goal of the locked limits
(95,178 um2, at most 95,178). The twelve faults of the design review were
planted and caught in the top's run. A longer excerpt of the log stands in
runs/excerpts/release_1_0_signoff.txt.

3. Layouts
==========

The following table gives the checksums of the final layouts. The DEF
checksum leaves out the lines that start with # and the DATE line.

========  ================================  ================================
Level     DEF MD5                           GDS MD5 (hand-off)
========  ================================  ================================
rxd_tile  319a0b7f70b13eb78aafc12ab6f5f9c8  3d1ff755c240a211558bc053e74b5c1d
rxd_top   b9f1a62024b560d66e288ce38c537210  e8dbf7b1e7528ad41fdd248c666d2588
========  ================================  ================================

Both DEF files equal those of the recording runs in the working tree. The
GDS files differ from those by their time stamps only, as far as the DEF
shows. The hand-off's MANIFEST.txt names commit f9c392f without local
changes.

4. Sign-off figures
===================

The following table gives the main figures of the two sign-off runs.

===================================  ==============  ==============
Figure                               rxd_tile        rxd_top
===================================  ==============  ==============
Setup slack, func, SS                +29.7 ps        +42.7 ps
Hold slack, func, FF                 +14.2 ps        +12.9 ps
Setup slack, shift, SS               +6,617.6 ps     +6,325.6 ps
Static IR drop, VDD / VSS            0.34% / 0.35%   1.89% / 1.95%
Synthesized cells                    12,038          20,083
Placed cells                         14,036          33,195
Lines and branches covered           100%, 100%      100%, 98.97%
Mutants caught, all and control      28/30, 18/20    29/30, 20/20
Die area                             3,527.2 um2     95,178.2 um2
Router violations, DRC markers       0, 0            0, 0
===================================  ==============  ==============

The top's drop of 1.95% on VSS lies at the south end of the spine
(110.9, 9.7 um), 0.05 points under the top's share of 2.0%. Release run 8
gave 1.64% there. The cause of the rise was not looked into.

5. Project checks
=================

The following lines give the FIGURE lines of the project's checks,
grouped. Every FIGURE line, as printed, stands at the end of
runs/excerpts/release_1_0_signoff.txt. Each check printed its pass line (SCAN PASS,
RESET PASS, FLAT TIMING PASS, POWER PASS) or, for gating, SLVT share and
utilization, passed with exit 0.

::

    scan_chains_traced/passed/failed_rxd_tile   10 / 10 / 0
    scan_chains_traced/passed/failed_rxd_top    184 / 184 / 0
    reset_unknowns_rtl_*, reset_unknowns_netlist_*   0 (8 runs)
    reset_register_flops                        640
    gated_flop_share_pct                        98.99
    slvt_share_pct                              10.20
    utilization_start_rxd_tile_pct              58.76
    utilization_rxd_tile_pct                    61.08
    utilization_rxd_top_pct                     66.32
    setup_wns_func_ss_ps / hold_wns_func_ff_ps  24.4 / 13.1
    setup_wns_shift_ss_ps / hold_wns_shift_ff_ps  6264.8 / 13.1
    hold_wns_func_ss_ps                         43.6
    setup_tns_*, hold_tns_*                     0.0
    core_clk_skew_func_ss_ps / _ff_ps           45.6 / 28.8
    core_insertion_func_ss_ps / _ff_ps          500.7 / 269.8
    cfg_insertion_func_ss_ps / _ff_ps           488.5 / 259.0
    power_full_mw / _zero_delay_mw              171.948 / 158.607
    power_full_tiles_mw / _zero_delay_mw        144.015 / 131.798
    power_full_top_mw / _zero_delay_mw          27.934 / 26.809
    power_partial_mw / _zero_delay_mw           76.231 / 70.325
    power_idle_mw / _zero_delay_mw              2.785 / 2.786
    idle_ratio_pct / _zero_delay_pct            1.6 / 1.8
    partial_ratio_pct / _zero_delay_pct         44.3 / 44.3
    power_full/partial/idle_timed_rise_pct      8.4 / 8.4 / -0.0
    glitch_toggle_ratio_total (timed runs)      workload 1.202, partial 1.195,
                                                idle 1.000

The shift mode's skew and insertion equal the func mode's. The SLVT check
counted 257,771 cells in both levels with the 16 tiles, 26,282 of them
SLVT.

6. Power
========

The power figures are timed. check-power-timed played the workload,
partial and idle runs on the final netlists with the routed delays of both
levels at TT (SDF written in 27 s), over the windows of check-power, and
every cell, cell path, wire and timing check of the SDF was applied with
no timing check firing. The timed runs took 634 s, 398 s and 122 s side by
side, and the power analysis 86 s. The simulator rejects a pulse shorter
than the delay of the cell or wire that it crosses, which is the usual
inertial delay of gate-level simulation and counts a glitch only where a
cell passes it at full swing, so the figures are a low estimate of glitch
power (runs/glitch_01.rst gives the rise with looser rejection).

The following table gives the power at TT.

=========  ==========  ==========  =====  ========  ========  =====
Run        Timed       Zero delay  Rise   Of full,  Of full,  Limit
                                          timed     zero
=========  ==========  ==========  =====  ========  ========  =====
workload   171.9 mW    158.6 mW    8.4%   100%      100%      n/a
partial    76.2 mW     70.3 mW     8.4%   44.3%     44.3%     55%
idle       2.79 mW     2.79 mW     0.0%   1.6%      1.8%      15%
=========  ==========  ==========  =====  ========  ========  =====

7. Not checked
==============

The top's DRC ran on the windows that sign-off draws. No further draws were
made on these layouts, so the window coverage of runs/drc_draws_07.rst
applies to the layouts of release runs 5 to 8 only. Only TT was simulated
with delays.

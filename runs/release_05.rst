==================================================
Release run 5: both levels signed off at cf88e31
==================================================

``make signoff`` was run in a fresh clone of commit cf88e31 with an empty
build folder, an empty HOME and 15 cores. The commit holds the epoch
shadow fix of rxd_top (7782ad0), the scan enable tree built again after
the clock gates move (786f263, runs/release_04.rst), the regs run's sweep
of tap writes over word 16m and its tap status probe (fb4c2b3, 9f748e3),
and the sign-off record renewed from release run 4. The run took 3,513 s
and ended with exit status 0.

::

    SIGNOFF PASS rxd_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS rxd_top: 31 passed; not applicable: frozen, antenna, rebuilt

The layouts equal those of release run 4, and so do sign-off's figures.
The following table gives the main figures against release run 2.

============================================  ===============  ===============
Figure                                        Release run 2    Release run 5
============================================  ===============  ===============
Setup slack at SS, tile / top (sign-off)      +34.4 / +40.3    +50.3 / +24.0
Hold slack at FF, tile / top (sign-off)       +13.0 / +14.1    +14.9 / +12.8
Worst slew at the top, SS                     within limits    0.291 ns
Flat setup / hold, both modes                 +29.2 / +12.8    +20.8 / +13.2
core_clk skew, flat, SS                       37.2 ps          45.7 ps
Insertion core_clk / cfg_clk, SS              485.5 / 479.8    523.3 / 508.3
Power at full load, TT                        156.6 mW         157.5 mW
Idle / partial against full load              1.6% / 44.0%     1.7% / 44.1%
Static drop, top VDD / VSS                    1.66% / 1.51%    1.54% / 1.64%
SLVT share of all cells                       8.59%            8.73%
Cells of rxd_top's own synthesis              19,909           20,083
Placed cells, both levels                     254,601          256,777
Mutants caught at the top (all, control)      29/30, 20/20     29/30, 20/20
Design-review faults caught                   12 of 12         12 of 12
============================================  ===============  ===============

The own checks passed: scan shift of 10 tile chains and 184 top chains,
the four-state power-up from RTL and netlist in both reset orders, gated
flops 98.99%, utilization 61.13% (tile) and 66.36% (top) placed, flat
timing in both modes at SS and FF, and power. The surviving mutant of the
top is the one listed before (u_row_2.entry_q held at 1 during reset).

The top's DRC ran on sign-off's own draw of 195 of 972 windows, clean.
Fifteen further draws after the run brought the windows checked on this
layout to 739, and two further draws of the tile reached all 42 of its
windows, all clean (runs/drc_draws_05.rst). The excerpt of
the log is runs/excerpts/release_05_signoff.txt.

===================================================
Release run 7: both levels rebuilt on a new machine
===================================================

``make signoff`` was run in a fresh clone of commit f576f71 with an empty
build folder and an empty HOME, on a replaced machine of the same kind (15
cores, 47 GB), which held no file of the earlier runs. Commit f576f71 holds
no change of the RTL, constraints or flow since release run 6 (ebc6044). The
run took 2,249 s and ended with exit status 0. For most of it a further
DRC draw of the top and a mutant run of the tile shared the cores.

::

    SIGNOFF PASS rxd_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS rxd_top: 31 passed; not applicable: frozen, antenna, rebuilt

Every figure that sign-off prints on its figures line equals that of
release run 6 at both levels, wire length and cell area included, and the
same checks passed with the same item counts (runs/excerpts/release_07_signoff.txt).
Sign-off's own DRC draw of the top reached the same 195 windows as the
release draw of runs/drc_windows/rxd_top_default.txt. The earlier builds
were lost with the old machine, so the DEF files could not be compared
line for line. Their checksums, taken without the header lines, are given
below for the next comparison:

::

    grep -v '^DATE\|^# ' build/rxd_tile/6_final.def | md5sum    b92fc9ae2a1202e92661fe438652b465
    grep -v '^DATE\|^# ' build/rxd_top/6_final.def | md5sum     6efe4a83eb7c78455157aa84609099f6

The following table gives the main figures.

============================================  ===============  ===============
Figure                                        Release run 6    Release run 7
============================================  ===============  ===============
Setup slack at SS, tile / top (sign-off)      +50.3 / +24.0    +50.3 / +24.0
Hold slack at FF, tile / top (sign-off)       +14.9 / +12.8    +14.9 / +12.8
Flat setup / hold, both modes                 +20.8 / +13.2    +20.8 / +13.2
core_clk skew, flat, SS                       45.7 ps          45.7 ps
Insertion core_clk / cfg_clk, SS              523.3 / 508.3    523.3 / 508.3
Power at full load, TT                        157.5 mW         157.5 mW
Idle / partial against full load              1.7% / 44.1%     1.7% / 44.1%
Gated flops                                   98.99%           98.99%
SLVT share of all cells                       8.73%            8.73%
Utilization placed, tile / top                61.13% / 66.36%  61.13% / 66.36%
Mutants caught, tile (all, control)           28/30, 18/20     28/30, 18/20
Mutants caught, top (all, control)            29/30, 20/20     29/30, 20/20
Design-review faults caught                   12 of 12         12 of 12
Time of make signoff                          4,668 s          2,249 s
============================================  ===============  ===============

The own checks passed: scan shift of 10 tile chains and 184 top chains,
the eight four-state power-up runs with 640 register flops in the netlist
view, gated flops, SLVT share, utilization, flat timing in both modes at
SS and FF, and power. The mutant survivors are the four gating controls of
the tile and u_row_2.entry_q of the top listed in the README.

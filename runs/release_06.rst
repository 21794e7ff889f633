==================================================
Release run 6: both levels signed off at ebc6044
==================================================

``make signoff`` was run in a fresh clone of commit ebc6044 with an empty
build folder, an empty HOME and 15 cores, of which up to four served
another simulation at the same time. The commit holds no change of the
RTL, constraints or flow since release run 5 (cf88e31). It adds the bench
phases of runs/reset_checks_01.rst and runs/mutants_seed3.rst, the closed
clock gate reading of the four-state power-up check, and records. The run
took 4,668 s and ended with exit status 0.

::

    SIGNOFF PASS rxd_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS rxd_top: 31 passed; not applicable: frozen, antenna, rebuilt

The final DEF, netlist and SPEF of both levels equal those of release run
5 line for line, apart from the date in the header, so the further DRC
draws on that layout (runs/drc_draws_05.rst) hold for this one. The GDS
files differ only in their time stamps. Every sign-off figure equals that
of release run 5. The following table gives the main ones.

============================================  ===============  ===============
Figure                                        Release run 5    Release run 6
============================================  ===============  ===============
Setup slack at SS, tile / top (sign-off)      +50.3 / +24.0    +50.3 / +24.0
Hold slack at FF, tile / top (sign-off)       +14.9 / +12.8    +14.9 / +12.8
Flat setup / hold, both modes                 +20.8 / +13.2    +20.8 / +13.2
core_clk skew, flat, SS                       45.7 ps          45.7 ps
Insertion core_clk / cfg_clk, SS              523.3 / 508.3    523.3 / 508.3
Power at full load, TT                        157.5 mW         157.5 mW
Idle / partial against full load              1.7% / 44.1%     1.7% / 44.1%
Static drop, top (worst rail)                 1.64%            1.64%
SLVT share of all cells                       8.73%            8.73%
Mutants caught, tile (all, control)           28/30, 18/20     28/30, 18/20
Mutants caught, top (all, control)            29/30, 20/20     29/30, 20/20
Design-review faults caught                   12 of 12         12 of 12
============================================  ===============  ===============

The bench, gate-level and mutant checks ran the vectors of the new phases.
The survivors are those listed before: u_row_2.entry_q held at 1 during
reset in the top, and the gating controls gates_open, gate_en_q and one
stage gate's test enable in the tile.

The own checks passed: scan shift of 10 tile chains and 184 top chains,
all eight four-state power-up runs (RTL and netlist, both reset orders,
open and closed clock gate reading), gated flops 98.99%, utilization
61.13% (tile) and 66.36% (top) placed, flat timing in both modes at SS and
FF, and power. The four-state check of this commit judged the netlist at
its ports. The register check of the netlist view came in the next commit
(runs/reset_checks_02.rst), and was run on the same layout.

The top's DRC ran on sign-off's own draw of 195 of 972 windows, clean. The
excerpt of the log is runs/excerpts/release_06_signoff.txt.

==========================================
Pianette-RXD runs
==========================================

The following table gives every run that decided something. Slacks are in
ps at the SS corner with 5% OCV and 30 ps setup uncertainty, with ideal
clocks up to placement. Overflow and DRC count are those of global and
detailed routing, and the area is the die's. A record of each run stands
beside this file.

================  =======  ========  =========  ========  ========  ========  ========  =====  ==========
Run               Commit   Level     Stage      WNS (ps)  TNS (ps)  Hold      Overflow  DRC    Area (um2)
================  =======  ========  =========  ========  ========  ========  ========  =====  ==========
synth_sizing      c2d0278  rxd_tile  synthesis  -52.7     n/a       n/a       n/a       n/a    n/a
place_01          e84b0cd  rxd_tile  placement  +7.4      0         +6.0      n/a       n/a    3,527
place_01          e84b0cd  rxd_top   placement  -383.7    -1,873    +9.8      n/a       n/a    97,044
place_02          c84f0c3  rxd_tile  placement  +11.5     0         +6.3      n/a       n/a    3,527
place_02          c84f0c3  rxd_top   placement  +42.3     0         +9.4      n/a       n/a    95,178
tile_route_01     4e019e1  rxd_tile  tree       +23.4     0         +10.0     n/a       n/a    3,527
tile_route_01     4e019e1  rxd_tile  global     +22.8     0         +11.7     0         n/a    3,527
tile_route_01     4e019e1  rxd_tile  routed     +29.2     0         +12.0     0         0      3,527
tile_route_01     4e019e1  rxd_tile  GDS        +34.4     0         +13.0     0         0      3,527
top_route_01      5a8c8a6  rxd_top   routed     -11.3     -21.5     +11.2     0         0      95,178
top_route_01      5a8c8a6  rxd_top   GDS        +35.6     0         +12.8     0         0      95,178
top_route_01      7b23aa2  rxd_top   tree       +32.6     0         +10.0     n/a       n/a    95,178
top_route_01      7b23aa2  rxd_top   global     +6.6      0         +12.3     0         n/a    95,178
top_route_01      7b23aa2  rxd_top   routed     +30.9     0         +11.3     0         0      95,178
top_route_01      7b23aa2  rxd_top   GDS        +40.3     0         +14.1     0         0      95,178
release_01        858fa7f  rxd_tile  GDS        +34.4     0         +13.0     0         0      3,527
release_01        858fa7f  rxd_top   GDS        +40.3     0         +14.1     0         0      95,178
release_02        c9e826e  rxd_tile  GDS        +34.4     0         +13.0     0         0      3,527
release_02        c9e826e  rxd_top   GDS        +40.3     0         +14.1     0         0      95,178
release_03        7782ad0  rxd_top   placement  +35.7     0         +9.9      n/a       n/a    95,178
release_03        7782ad0  rxd_top   global     -50.2     -188.3    +11.9     0         n/a    95,178
release_03        7782ad0  rxd_top   routed     +3.5      0         +10.3     0         0      95,178
release_03        7782ad0  rxd_top   GDS        +17.5     0         +14.0     0         0      95,178
release_03        fa42eea  rxd_top   routed     +3.5      0         +10.3     0         0      95,178
release_03        fa42eea  rxd_top   GDS        +17.4     0         +14.0     0         0      95,178
release_04        ac4ccbd  rxd_tile  GDS        +50.3     0         +14.9     0         0      3,527
release_04        ac4ccbd  rxd_top   placement  +31.4     0         +9.0      n/a       n/a    95,178
release_04        ac4ccbd  rxd_top   global     +1.2      0         +10.1     0         n/a    95,178
release_04        ac4ccbd  rxd_top   routed     +20.7     0         +11.1     0         0      95,178
release_04        ac4ccbd  rxd_top   GDS        +24.0     0         +12.8     0         0      95,178
release_05        cf88e31  rxd_tile  GDS        +50.3     0         +14.9     0         0      3,527
release_05        cf88e31  rxd_top   GDS        +24.0     0         +12.8     0         0      95,178
drc_draws_05      cf88e31  rxd_tile  GDS        n/a       n/a       n/a       n/a       0      3,527
drc_draws_05      cf88e31  rxd_top   GDS        n/a       n/a       n/a       n/a       0      95,178
release_06        ebc6044  rxd_tile  GDS        +50.3     0         +14.9     0         0      3,527
release_06        ebc6044  rxd_top   GDS        +24.0     0         +12.8     0         0      95,178
drc_draws_06      ebc6044  rxd_top   GDS        n/a       n/a       n/a       n/a       0      95,178
release_07        f576f71  rxd_tile  GDS        +50.3     0         +14.9     0         0      3,527
release_07        f576f71  rxd_top   GDS        +24.0     0         +12.8     0         0      95,178
drc_draws_07      f576f71  rxd_top   GDS        n/a       n/a       n/a       n/a       0      95,178
release_08        99d3380  rxd_tile  GDS        +50.3     0         +14.9     0         0      3,527
release_08        99d3380  rxd_top   GDS        +24.0     0         +12.8     0         0      95,178
================  =======  ========  =========  ========  ========  ========  ========  =====  ==========

The synthesis slack is the worst at ideal clocks with wires by fan-out, as
the synthesis sizing record explains. From the clock tree on, hold is taken
at FF, the worse of the two repaired corners, and the GDS row gives the
sign-off figures of the final tile. The GDS rows of release_03 give the
flow's own final figures, because both of its sign-off runs failed a slew
check (runs/release_03.rst). The GDS rows of release_04 are
sign-off's, from a top run that failed only its record check
(runs/release_04.rst). The drc_draws_05 rows give sign-off's DRC alone,
with further draws on the layouts of release run 5, and the drc_draws_06
row those on the equal layouts of release run 6. Release run 7 rebuilt the
same figures on a replaced machine, the drc_draws_07 row gives the draws on
its layout, and release run 8 gave the same layouts again. Records of checks, bench and mutant
runs that changed no layout (mutants_seed2, mutants_seed3,
reset_checks_01, reset_checks_02, reset_checks_03, glitch_01,
mutants_gating) stand beside this file without a row.

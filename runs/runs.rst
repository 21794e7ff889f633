==========================================
Pianette-RXD runs
==========================================

1. Runs
=======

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
rtl_pairing_01    6d77602  rxd_tile  global     n/a       n/a       n/a       7         n/a    3,527
rtl_pairing_01    f9c392f  rxd_tile  tree       +34.6     0         +10.1     n/a       n/a    3,527
rtl_pairing_01    f9c392f  rxd_tile  global     +23.8     0         +11.5     0         n/a    3,527
rtl_pairing_01    f9c392f  rxd_tile  routed     +24.4     0         +10.6     0         0      3,527
rtl_pairing_01    f9c392f  rxd_top   tree       +53.8     0         +10.8     n/a       n/a    95,178
rtl_pairing_01    f9c392f  rxd_top   global     -37.9     -107.4    +12.0     0         n/a    95,178
rtl_pairing_01    f9c392f  rxd_top   routed     +2.3      0         +11.9     0         0      95,178
release_1_0       f9c392f  rxd_tile  GDS        +29.7     0         +14.2     0         0      3,527
release_1_0       f9c392f  rxd_top   GDS        +42.7     0         +12.9     0         0      95,178
power_recovery_1  8a99041  rxd_tile  routed     +5.5      0         +13.8     0         0      3,527
power_recovery_1  8a99041  rxd_top   routed     +12.2     0         +14.0     0         0      95,178
release_1_1       5636395  rxd_tile  GDS        +9.5      0         +12.9     0         0      3,527
release_1_1       5636395  rxd_top   GDS        +20.5     0         +13.6     68        0      95,178
release_1_2       543b5f2  rxd_tile  GDS        +9.5      0         +12.9     0         0      3,527
release_1_2       543b5f2  rxd_top   placement  +11.9     0         +14.1     n/a       n/a    95,178
release_1_2       543b5f2  rxd_top   global     +34.4     0         +12.1     0         n/a    95,178
release_1_2       543b5f2  rxd_top   routed     +46.0     0         +9.7      0         0      95,178
release_1_2       543b5f2  rxd_top   GDS        +20.7     0         +13.8     0         0      95,178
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
its layout, and release run 8 gave the same layouts again. The first
rtl_pairing_01 row is the tile's global route with the packed register at
the former placement density of 0.68, which overflowed, and its other rows
are the flow's own figures of the release layouts, built in the working
tree before release run 1.0 rebuilt them from a clean clone. The
release_1_0 and release_1_1 rows are sign-off's, and the power_recovery_1
rows the flow's own final figures of the layouts of the third round of
runs/power_recovery_01.rst. The release_1_2 GDS rows are sign-off's, and
its other rows the flow's own. Before commit c9e55fc no stage of the top
read its global route's congestion report, so the top's overflow figures
of the rows before release_1_2 were not taken from it. The release_1_1
figure of 68 gcell edges comes from its layouts built again at 5636395
(Release run 1.2, section 2). Records of checks, bench and mutant
runs that changed no layout (mutants_seed2, mutants_seed3,
reset_checks_01, reset_checks_02, reset_checks_03, glitch_01,
mutants_gating, closure) stand beside this file without a row.

2. Release history
==================

Both levels were first routed to GDS and signed off in tile_route_01
(rxd_tile) and top_route_01 (rxd_top with the 16 tiles merged). A release
run is ``make signoff`` in a fresh clone with an empty build folder. It
rebuilds both levels, runs the whole sign-off of the tile and then of the
top, runs the project's checks on the final layouts and writes the
hand-off. The RTL is frozen at commit 4b9ac1c (datasheet, section 11).

The following table gives the release runs and the changes between them.
The times are those of ``make signoff``, on 15 cores up to release run 8,
and each record stands beside this file.

===========  ================  ==========================================  ============================================  ==============
Run          Commit            What changed                                Outcome                                       Record
===========  ================  ==========================================  ============================================  ==============
release_01   858fa7f           First whole run with the hand-off           Both levels SIGNOFF PASS, 4,053 s             release_01
release_02   c9e826e           Release bars, twelve design-review faults   Both PASS at the release bars with the        release_02
                               planted (tests/faults/), longer             figures of release run 1, 12 of 12
                               core_reset run                              faults caught, 4,351 s
RTL fix      7782ad0           Epoch shadow of rxd_top takes a tap write   Bench run regs passes                         mutants_seed2
                               that replaces the update of word 16m
release_03   7782ad0, fa42eea  Top laid out again with the RTL fix, then   Top failed sign-off's slew limit at           release_03
                               a 5% slew margin on the scan enable repair  u_config.u_gate_slot.u_icg/SE, 0.323 ns
                                                                           against 0.32 ns, in both attempts
release_04   ac4ccbd           Scan enable tree built again after the      Worst slew 0.291 ns, tile PASS, top           release_04
                               clock gates move (786f263)                  failed only its record check, 4,118 s
release_05   cf88e31           Sign-off record renewed, tap write sweep    Both PASS at the release bars, 12 of 12       release_05
                               and tap status probe of bench run regs      faults, hand-off written, 3,513 s
release_06   ebc6044           Bench phases and checks, no RTL,            Same layouts and figures, 4,668 s             release_06
                               constraint or flow change
release_07   f576f71           Replaced machine, no RTL, constraint or     Same figures, 2,249 s                         release_07
                               flow change
release_08   99d3380           Clock gate check, faulty netlist of DR-4    Same layouts again, 2,818 s with four         release_08
                                                                           cores shared with two DRC draws
Limits       fca9f9c           Outline goal of rxd_top moved to the        Lock passes with it                           n/a
                               locked limits
RTL change   6d77602, 0395928  u_slicer.point_e5 one packed register,      Every bit paired, equal to the RTL of         rtl_pairing_01
                               tile placement routability-driven at 0.65   the freeze
Power        5f695aa           Timed power at idle, partial and full load  Reported figures timed                        glitch_01
release_1_0  f9c392f           Release 1.0, with the three changes above   Both levels SIGNOFF PASS, 6,096 s             release_1_0
Power        bae47ba, 8a99041  Gates for registers that change seldom,     Full load 153.1 mW with the routed delays,    power_recovery_01
                               word hold ring, SLVT recovery, tile         idle 2.26 mW
                               outline held at the freeze
release_1_1  b03cf38           First run of release 1.1                    Tile PASS, top failed its faults check: the   release_1_1
                                                                           DR-2 patch no longer applied
release_1_1  5636395           Release 1.1, DR-2 patch renewed             See the record                                release_1_1
Flow         c9e55fc           Every router marker and any global route    Top's global route overflowed on 68 gcell     release_1_2
                               overflow stop a stage at both levels        edges and stopped
release_1_2  bc4f5a4           Top zones take their units' logic           Tile PASS, top failed only its record check   release_1_2
                                                                           (wire length 8.1% shorter)
release_1_2  543b5f2           Release 1.2, top's record renewed           Both levels SIGNOFF PASS, 2,411 s             release_1_2
===========  ================  ==========================================  ============================================  ==============

Release run 2 passed every project check with the same figures as release
run 1. From it on, the top's run plants the twelve faults of the design
review and the testbench catches each. The RTL fix of commit 7782ad0
followed release run 2, for a failing test. The first layouts of the top
with it failed sign-off's slew limit on one clock gate's scan enable
(release run 3). The flow now prevents this by building the scan enable
tree again after the clock gates move (release run 4). Release run 5
passed both whole sign-off runs at the release bars, the twelve planted
faults included, and every project check. Release runs 6 to 8 gave the
same layouts, run 7 on a replaced machine in 37 minutes and run 8 in 47
minutes.

The following table gives the figures of release run 8, which the README
carried until release 1.0.

========================================  ============================
Figure                                    Release run 8, 99d3380
========================================  ============================
Throughput, words per cycle               1.0
Latency, cycles                           14
Testbench runs on RTL                     12 of 12
RTL lines and branches covered            100%, 98.97%
Mutants caught (all, control)             29/30, 20/20
Setup slack at SS, signed off             +50.3 tile, +24.0 top
Hold slack at FF, signed off              +14.9 tile, +12.8 top
Setup and hold, flat, both modes          +20.8, +13.2
core_clk skew across the hierarchy        45.7 ps (SS)
Insertion, core_clk / through cfg_clk     523.3 / 508.3 ps (SS)
Idle and partial power against full load  1.7% / 44.1% (157.5 mW full)
Static IR drop, tile / top                0.36% / 1.64%
Gated flops                               98.99% (final)
SLVT share of all cells                   8.73% (final)
Starting utilization, rxd_tile            58.8% (61.1% placed)
Outline of rxd_top, height to width       3.06 (176.256 by 540.0 um)
Die area of rxd_top                       95,178 um2
Cells of rxd_tile (synthesis)             12,101
Cells of rxd_top, own (synthesis)         20,083
Placed cells, both levels                 256,777
Design-review faults caught               12 of 12
========================================  ============================

Three changes followed release run 8. The outline goal of rxd_top (die
area at most 95,178.3 um2, 176.256 by 540.0 um) now stands in
signoff/rxd_top.limits.toml and was removed from signoff/rxd_top.toml.

The tile's comparison points u_slicer.point_e5 were an unpacked array
[4][POINTS], which sign-off's rtl check named by one flat index on the RTL
side and by three indices in the netlist. It left one to three of their
bits without a partner, depending on the layout and the random seed. In
release run 8 these were RTL bit 233 and the netlist's
u_slicer.point_e5[1][3][12], the only bit of the 364 on each side, so the
register was listed as retimed and what it feeds rested on random cycles.
Commit 6d77602 makes it one packed register (logic [3:0][POINTS-1:0][12:0])
and removes the retimed entry. ``make equiv-tile-freeze`` (commits ad8c538 and 0395928)
proves the tile equal to the RTL of the freeze. The new register order
overflowed 7 global-route gcell edges over the FFE adder trees beside the
M5 straps, so the tile's placement is now routability-driven at a density
of 0.65 instead of 0.68.

The power figures of release runs 1 to 8 came from simulations without
cell delays. The timed full-load run of glitch_01 (``make check-glitch``)
added 9.9% to the tiles' power and 8.9% in all (171.5 mW), with the
partial and idle runs at 44.1% and 1.5% of full load. Commit 5f695aa makes
the timed figures the reported ones. ``make check-power-timed`` plays the
idle, partial and full load again with the routed delays of both levels at
TT, and ``make signoff`` runs it after ``make check-power``, whose
zero-delay figures stay as a cross-check. The idle and partial ratios are
judged on the timed figures. The hand-off's power/ folder holds the timed
reports and activities, and power/zero_delay/ the zero-delay ones.

Release 1.0 is the first release run with these three changes, from a
clean clone of commit f9c392f on 15 cores. The record
runs/closure.rst sets out its closure by class, with the worst paths, the violation classes
met and their fixes, and where the margin sits.

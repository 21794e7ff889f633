============================================
Top route run 1: rxd_top to GDS and sign-off
============================================

1. Run
======

rxd_top was taken from its placed database through the clock tree, repair,
global and detailed routing, a repair on the extracted wires, fill and GDS
with the tile's GDS merged, on the tile views of tile route run 1. Both
levels were rebuilt from an empty build folder with:

::

    make -j3 top-final tile-final
    signoff run signoff/rxd_tile.toml -j 8
    signoff run signoff/rxd_top.toml -j 8 --record

The whole build of both levels took 5 minutes. Three layouts of the top
were made in this run, and the third, at commit 7b23aa2, was signed off. The whole sign-off run of the tile took 18 minutes and passed again
with the figures of its first run. The two whole runs of the top took 38
and 43 minutes, with about 8 GB at their peak.

The following table gives the time and peak memory of each stage of the
final top, on 8 threads up to placement and 6 after it.

===========================  ========  ===========
Stage                        Wall (s)  Peak (MB)
===========================  ========  ===========
2_floorplan                  3.3       275
3_place                      37.7      759
4_cts (tree, repair)         34.2      1,190
5_1_grt (global route)       34.3      1,435
5_route (detailed route)     40.6      1,825
5_2_eco (extracted repair)   54.9      1,421
6_final (fill, SPEF)         14.3      1,202
GDS merge                    34.3      918
===========================  ========  ===========

2. First layout: spacing of the M8 and M9 straps
================================================

The first top routed with no signal violation, but the router reported 56
spacing faults between the VDD and VSS straps on M8 and M9:

::

    violation type: Metal Spacing
            srcs: net:VDD net:VSS
            bbox = (3.0360, 5.1200) - (173.6000, 5.5200) on Layer M8

The straps were 1.6 um wide and 0.4 um apart. The kit's spacing table asks
for 1.0 um between wires of 1.0 um and more that run side by side for more
than 1.8 um. The spacing of both layers was set to 1.0 um.

3. Second layout: ECO margins
=============================

With the new spacing the placement and the routes came out differently,
and global routing left a band of vertical congestion across the spine at
y = 254 um, the south edge of the zone that holds the loops and the
accumulators (capacity 30 to 32 tracks, usage 33 to 36). Detailed routing
still closed, with setup at -11.3 ps on the extracted wires. The ECO stage
then inserted 239 setup and 834 hold buffers, and the router, given 64
rounds, went back and forth between 4 and 51 violations in that band for 26
rounds, after which the stage was stopped.

The hold repair of the ECO had a margin of 12 ps against 10 ps at global
route, so that it padded every scan path between 10 and 12 ps of hold, 596
of them. The ECO's margins were set no larger than those of global route,
10 ps for setup and 5 ps for hold. The same database then took 171 setup and
312 hold buffers, the router closed in 13 rounds, and the final top met
+29.2 ps at SS and +13.5 ps of hold at FF.

4. First whole sign-off run
===========================

The first whole run of the top ended SIGNOFF FAIL with 27 checks passed and
structure, ir and record failed. DRC passed on the merged GDS with its 258
rules, as did LVS, equivalence, slack in both modes at every corner, clocks
and the electrical limits.

::

    FAIL  structure    4 of 6 items passed, 56 s
            fail constant_output: 4 constant outputs not listed under
              [[allow]] what = "constant_output": axi_bresp[0], axi_bresp[1],
              axi_rresp[0], axi_rresp[1]
            fail unread_input: 4 unread inputs not listed under [[allow]]
              what = "unread_input": axi_araddr[0], axi_araddr[1],
              axi_awaddr[0], axi_awaddr[1]
    FAIL  ir           0 of 2 items passed, 1309 s
            fail drop/VDD: 3.991 % (at most 2), 27.9 mV at
              u_capture.capture_q[381]$_DFF_P_ (110.295, 5.67)
            fail drop/VSS: 2.1727 % (at most 2), 15.2 mV at hold35795
              (110.835, 5.94)

The responses are always OKAY and the two byte-address bits below the word
are not decoded, as the interface description states, so both are listed
under [[allow]] with those reasons. The interface description now says
that address bits 1 and 0 are ignored.

The drop was worst at the south end of the spine, where the capture
registers stand 45 um from the nearest VDD bump. Read by position, the drop
was at least 13 mV even beside a VDD bump, so the grid above the tiles, not
only the distance, set it. The kit's M7 to M9 have a sheet resistance of
0.4 ohm per square in the sign-off extraction, and the M8 and M9 straps of
1.6 um at a pitch of 12.96 um covered 25% of their layers. A bump pad met
only one VDD strap, so VDD had 30 feed points against 66 for VSS. The M8
and M9 straps were made 2.0 um wide at a pitch of 6.48 um, which covers 62%
of both layers and puts at least two straps of each rail under every pad.
The layout was rebuilt in a separate worktree and the ir check run alone on
it before the change went into the flow.

The following table gives the drop before and after, from the first whole
run, the ir check run alone on the rebuilt top, and the final whole run on
the same layout.

======  =========================  =======================  =======================
Rail    Straps 1.6 / 12.96 um      2.0 / 6.48 um, alone     2.0 / 6.48 um, whole
======  =========================  =======================  =======================
VDD     3.99% (27.9 mV), 30 pts    1.37% (9.6 mV), 70 pts   1.66% (11.6 mV)
VSS     2.17% (15.2 mV), 66 pts    1.37% (9.6 mV), 99 pts   1.51% (10.6 mV)
======  =========================  =======================  =======================

The run alone and the whole run read the same layout and feed points, so
the difference lies in the currents that each took from its own power run.
The whole run's figure is the one signed off.

5. Final sign-off run
=====================

The whole run on the final top ended SIGNOFF PASS with 29 checks passed
and frozen, antenna, rebuilt, faults and record not applicable. It wrote
the top's figures to runs/signoff.csv. runs/excerpts/rxd_top_signoff.txt
holds its verdict lines and the main items.

::

    PASS  slack        36 of 36 items passed, 549 s
    PASS  ir           2 of 2 items passed, 1381 s
    PASS  drc          3 of 3 items passed, 2546 s
    PASS  mutants      2 of 2 items passed, 1731 s
    figures: ... power_mw=111.13 period_ns=1 setup_slack_ns=0.040321
      hold_slack_ns=0.014099 timed_endpoints=34886 exceptions=6 ...
    SIGNOFF PASS rxd_top: 29 passed; not applicable: frozen, antenna,
      rebuilt, faults, record

Setup is +40.3 ps at SS, on the prefix resolution at the spine centre
(u_prefix.map_q to u_prefix.prefix_q), and hold +14.1 ps at FF. The clock
slew is 27.6 ps at TT against 60 ps, and the core_clk port registers lie
within 16.0 ps of their mean arrival against 50 ps. The mutants caught 29
of 30 and 20 of 20. The survivor holds u_row_2.entry_q's reset value at 1,
which opens that row's entry gate during a core reset and changes only
power, so no port shows it.

6. Final top
============

The following table gives the figures of each stage of the final top.
Slacks are in ps, at SS for setup and at FF for hold. The tree and
global-route stages are timed on estimated wires, the later ones on the
stage's own extraction.

=============  ========  ===  =====  =========
Stage          WNS (SS)  TNS  Hold   Router
=============  ========  ===  =====  =========
3_place        +21.9     0    +8.1   n/a
4_cts          +32.6     0    +10.0  n/a
5_1_grt        +6.6      0    +12.3  n/a
5_route        +30.9     0    +11.3  0
5_2_eco        +30.9     0    +14.7  0
6_final        +30.9     0    +14.7  0
=============  ========  ===  =====  =========

Global routing ended with no edge over its real capacity, and with 74
gcell edges over the adjusted capacity by 75 tracks in all, in the centre
of the spine. Detailed routing closed with no violation.

Repair after the tree added 3,181 buffers for slew and load, 3,628 for
setup and 2,633 for hold, repair at global route 134 for setup and 1,073 for
hold, and the ECO 4 for slew and 152 for hold. The final top holds 8,379 buffers and 38,640 SLVT cells over both
levels.

The following table gives the clock figures of the final top from the
flow's reports, with the tiles' registers counted through the latency of
the tile's view. Each register counts midway between its early and late
arrival.

=========================  =====  =====  =====
Figure (ps)                SS     TT     FF
=========================  =====  =====  =====
Top registers, mean        499.9  348.4  262.8
Tile registers, mean       483.3  338.9  257.0
cfg_clk registers, mean    496.6  345.9  261.5
Skew, all registers        33.5   24.9   21.6
=========================  =====  =====  =====

7. Own checks on the final layouts
==================================

Flat timing of both levels, with the tile's netlist and parasitics read for
each of the 16 copies, passed in both modes at SS and FF. Setup was +29.2
ps at SS and hold +40.2 ps at SS and +12.8 ps at FF, on a path inside a
tile. The core_clk skew over all 35,776 core_clk flops was 37.2 ps at SS,
the insertion 485.5 ps to core_clk flops and 479.8 ps through the cfg_clk
gate, against 100, 595 and 714 ps.

Power at TT on the final netlists of both levels, with the activity of the
bench runs played on them, was 156.6 mW at full load, 69.0 mW at partial
load and 2.56 mW at idle, so idle is 1.6% and partial load 44.0% of full
load (limits 15% and 55%). Sign-off gives 111.1 mW on its workload, because
it counts each tile with the power of the tile's own run.

The scan shift through all 184 chains of the top's ports (10 in each tile
and 24 of the top's own) and the
four-state check from power-up in both reset orders passed on the final
netlists. On the same netlists 98.99% of the 36,527 flops of both levels
are gated, and 8.59% of the 254,601 cells are SLVT. The placed top fills
66.3% of its core with the tiles counted. These checks ran as:

::

    make check-flat-timing check-power check-utilization
    make CHECK_STAGE=6_final check-scan check-reset check-gating check-slvt

8. Not checked
==============

The DRC deck ran on 195 of the die's 972 windows, which sign-off draws, so
the rest of the merged GDS was not checked in this run. The tile's own GDS
was checked on 36 of its 42 windows in the tile's run. Sign-off times the top with the
tile's Liberty views, and the rtl check rests 281 of its 23,608 compare
points, the IIR decision sums among them, on 20,000 random cycles in 64
runs. Activity comes from a simulation without cell delays, so glitch power is
left out of both power figures. The flat timing uses one extraction for
both corners, because the kit has one set of RC rules.

9. Rebuild from a clean clone
=============================

``make signoff`` was run once in a fresh clone of commit 17c6e7b with an
empty build folder and an empty HOME. It rebuilt both levels to GDS, ran
the whole sign-off of the tile (SIGNOFF PASS, 27 checks) and of the top
(SIGNOFF PASS, 30 checks, its figures within 2% of runs/signoff.csv), and
passed every own check, in 3,687 s. Every figure of sections 6 and 7 came
out the same.

10. Bench extended after the run
================================

After these runs the saturation run gained a phase with a data level of
720, which puts the lowest PAM4 error point below -2048 and answers the
tile's surviving mutant in the LMS error sign. The whole runs above used
the run before this phase. With it, the top's bench, coverage, mutants and
gatesim checks and the tile's mutants check were run again alone and
passed: 29 of 30 and 20 of 20 mutants at the top, 28 of 30 and 18 of 20 at
the tile, where the mutant is now caught by the saturation run.


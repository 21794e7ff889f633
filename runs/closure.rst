==========================================
Closure of the signed-off layouts
==========================================

This record sets out the timing closure of release 1.0 by class. The paths
and slacks are those of the whole sign-off runs of both levels on the
release layouts (runs/release_1_0.rst), at SS with 5% OCV and 30 ps setup
uncertainty and at FF with 8 ps hold uncertainty. A class names the logic
that a path ends in: the tile's FFE products and IIR tail product, its DFE
slicers and resolution, the top's LMS, IIR and DFE loops, the spine rows,
configuration, ports, scan (the SI pin of a scan flop) and clock gate
enables. rxd_top is timed with the tile's timing views.

1. Worst paths
==============

1.1 rxd_tile
------------

The following table gives the five worst setup paths at SS and the five
worst hold paths at FF in the func mode.

=====  =====  ================  ===============================  ===============================================
Check  Slack  Class             Start                            End
=====  =====  ================  ===============================  ===============================================
setup  +29.7  IIR tail product  lookahead_q[17]                  g_position[2].u_ffe.tail_product_e3[11]/D
setup  +36.8  IIR tail product  lookahead_q[17]                  g_position[2].u_ffe.tail_product_e3[10]/D
setup  +40.4  FFE product       ffe_tap_e2[32]                   g_position[2].u_ffe.product_e3[4][13]/D
setup  +42.5  FFE product       ffe_tap_e2[72]                   g_position[0].u_ffe.product_e3[9][13]/D
setup  +42.7  FFE product       ffe_tap_e2[33]                   g_position[3].u_ffe.product_e3[4][13]/D
hold   +14.2  scan              hold_e7[23]                      hold_e6[26]/SI
hold   +14.7  scan              hold_e6[59]                      hold_e7[59]/SI
hold   +15.2  scan              hold_e6[58]                      hold_e7[58]/SI
hold   +15.7  scan              hold_e7[26]                      hold_e6[52]/SI
hold   +15.7  scan              sym_out[1]                       hold_e8[55]/SI
=====  =====  ================  ===============================  ===============================================

In the shift mode the clock period is 10 ns. The five worst setup paths run
from the port cfg_sel_in[0] to lookahead_q[15], [12], [13], [14] and [29]
with +6,617.6 to +6,627.6 ps, and the five worst hold paths are those of
the func mode, with the same slacks.

1.2 rxd_top
-----------

The following table gives the five worst setup paths at SS and the five
worst hold paths at FF in the func mode.

=====  =====  =====  ======================  =============================================
Check  Slack  Class  Start                   End
=====  =====  =====  ======================  =============================================
setup  +42.7  LMS    u_lms.step_q[46]        u_lms.acc_q[68]/D
setup  +50.6  LMS    u_lms.step_q[46]        u_lms.shadow_q[19]/D
setup  +55.6  LMS    u_lms.step_q[46]        u_lms.acc_q[70]/D
setup  +56.5  LMS    u_lms.step_q[161]       u_lms.acc_q[171]/D
setup  +59.8  LMS    u_lms.step_q[46]        u_lms.acc_q[59]/D
hold   +12.9  scan   u_regfile.rdata_q[14]   u_regfile.g_lookahead[15].tile_q[12]/SI
hold   +13.3  scan   u_prefix.map_q[60]      u_prefix.prefix_q[3]/SI
hold   +13.3  scan   u_iir.g_queue[10]       u_iir.g_queue[9].slot_q[4]/SI
                     .slot_q[4]
hold   +13.8  scan   u_regfile.g_ffe_tap[5]  u_regfile.shift_q[1]/SI
                     .tap_q[3]
hold   +13.9  scan   u_row_1.data_q[18]      u_row_1.east_prefix_q[5]/SI
=====  =====  =====  ======================  =============================================

In the shift mode the five worst setup paths run from the port
axi_araddr[5] to u_regfile.rdata_q[28], [30], [11], [12] and [15] with
+6,325.6 to +6,340.9 ps, and the five worst hold paths are those of the
func mode, with the same slacks.

2. Violations met on the way to sign-off
========================================

The following table gives each class of violation or failure met from the
first placement of both levels to the sign-off of release 1.0.

=======================  =========================  ======================================  ======================================  ========================
Class                    Where                      What was seen                           Fix at its cause                        Record
=======================  =========================  ======================================  ======================================  ========================
Setup timing             rxd_top, func, SS,         -383.7 ps on five cfg_clk paths to the  masks change only after cfg_phase goes  runs/place_01.rst
                         placement                  AXI4-Lite handshake outputs             low, timed over two core_clk cycles
Unconstrained endpoints  rxd_top, placement         208 endpoints capturing 13 tile output  tile sends half sums and correlations,  runs/place_01.rst
                                                    bits held at 0                          top doubles them
Scan chains              rxd_top, placement         chains of 406 flops against 300,        TOP_CHAINS raised from 16 to 24         runs/place_01.rst
                                                    floorplan check failed
Clock insertion          rxd_tile, clock tree, SS   374 to 379 ps with ICGx1 gates against  entry, configuration and stage gates    runs/tile_route_01.rst
                                                    a budget of 200 ps                      resized to ICGx8DC
Structure                rxd_tile and rxd_top,      tile test_mode unread, 4 constant       none, listed under [[allow]] (see       runs/tile_route_01.rst,
                         sign-off                   outputs and 4 unread inputs at the top  below)                                  runs/top_route_01.rst
RTL check                rxd_tile, sign-off         4 of 1,927 registers differ from the    comparison points as one packed         runs/tile_route_01.rst,
                                                    RTL (hold_e6), one bit unpaired         register, named alike on both sides     runs/rtl_pairing_01.rst
DRC                      rxd_top, detailed route    56 metal spacing faults between VDD     strap spacing raised from 0.4 um to     runs/top_route_01.rst
                                                    and VSS straps on M8 and M9             1.0 um by the kit's spacing table
Router convergence       rxd_top, ECO, SS and FF    4 to 51 violations for 26 rounds after  ECO margins set no larger than global   runs/top_route_01.rst
                                                    834 hold buffers                        route's (10 ps setup, 5 ps hold)
IR drop                  rxd_top, static drop,      VDD 3.99% and VSS 2.17% against a       M8 and M9 straps of 2.0 um at a pitch   runs/top_route_01.rst
                         sign-off                   limit of 2%                             of 6.48 um
Function                 rxd_top, RTL, bench run    sym_data mismatch at cycle 2508, a tap  epoch shadow also loads a write that    runs/mutants_seed2.rst
                         regs                       write behind word 16m lost              replaces the update of word 16m
Slew                     rxd_top, func and shift,   0.323 ns against 0.32 ns at             scan enable tree built again after the  runs/release_03.rst,
                         SS                         u_config.u_gate_slot.u_icg/SE           clock gates move                        runs/release_04.rst
Sign-off record          rxd_top, sign-off          cell area 4,865.7 um2 against           figures recorded again on the layout    runs/release_04.rst
                                                    4,623.7 um2 recorded, 92.5 allowed      with the RTL fix
Global route overflow    rxd_tile, global route     7 gcell edges over the FFE adder        routability-driven placement at a       runs/rtl_pairing_01.rst
                                                    trees beside an M5 strap                density of 0.65
Sign-off record          rxd_tile, sign-off         setup 29.7 ps against 50.3 ps           figures recorded again on the layouts   runs/release_1_0.rst
                                                    recorded, wire length +3%               of the packed register
=======================  =========================  ======================================  ======================================  ========================

One class was listed rather than fixed. The structure check flagged
behaviour that the interface description gives. Nothing inside rxd_tile
reads test_mode, because its clock gates take scan_en as their test enable
and it has no cfg_clk gate. At rxd_top every response is OKAY and address
bits 1 and 0 are not decoded. Each is listed under [[allow]] with its
reason, and the interface description now states that bits 1 and 0 are
ignored.

The rtl check of rxd_tile was at first listed too. One bit of
u_slicer.point_e5 found no partner, so the register was listed under
[[retimed]] although synthesis had moved nothing. Release 1.0 closes it at
its cause (runs/rtl_pairing_01.rst).

3. Margin
=========

The following table gives the worst slack of each class in the func mode,
from the same runs.

==========  ===========================  ==========  =========
Level       Class                        Setup, SS   Hold, FF
==========  ===========================  ==========  =========
rxd_tile    IIR tail product             +29.7       +49.2
rxd_tile    FFE product and sum          +40.4       +32.7
rxd_tile    DFE slicers and resolution   +48.9       +17.3
rxd_tile    input ports                  +67.6       +20.4
rxd_tile    output ports                 +151.4      +56.4
rxd_tile    scan                         +187.6      +14.2
rxd_tile    clock gate enables           +295.1      +85.2
rxd_top     LMS                          +42.7       +33.8
rxd_top     spine rows                   +72.2       +20.3
rxd_top     configuration                +73.4       +33.7
rxd_top     IIR loop                     +81.6       +48.3
rxd_top     DFE loop                     +88.0       +39.2
rxd_top     clock gate enables           +96.8       +68.3
rxd_top     tile outputs into the top    +154.2      +47.7
rxd_top     top into tile inputs         +167.1      +32.2
rxd_top     scan                         +272.2      +12.9
==========  ===========================  ==========  =========

Setup margin sits in the arithmetic. The tile's worst paths are its
multipliers, the IIR tail product from the lookahead register and the FFE
products from the tap registers, with 30 to 43 ps, or 3% to 4% of the
cycle. At the top only the LMS accumulators, whose step is added in the
same cycle as it is formed, come within 60 ps. The loops that the
architecture closes in one cycle, IIR and DFE, keep 80 ps or more. Paths
between the top and the tiles keep at least 150 ps at the top, and inside
the tile the paths from its input ports keep 68 ps within their budget.
Hold margin is smallest on the scan stitching, where one flop drives the
next flop's SI through little wire, with 13 to 15 ps at both levels. The
flat timing of both levels (check-flat-timing on the same layouts) gave
+24.4 ps setup at SS and +13.1 ps hold at FF, so the hierarchy costs the
tile's worst path about 5 ps.

Beyond timing, the thinnest margin of release 1.0 is the top's static
drop, 1.95% on VSS at the south end of the spine against its share of
2.0% (runs/release_1_0.rst).

For a faster grade the arithmetic would be changed first. The latency is
14 cycles against a limit of 15, so one cycle is free for a second
pipeline stage in the tile's multipliers, which would take them off the
critical path. The top's LMS accumulators would come next, with the step
registered before the add at the cost of one cycle in the adaptation
loop. The SLVT share is 10.2% against a limit of 32%, so the remaining
paths can also take faster cells. These are judgements from the path
classes, and no faster grade was run.

=================================================
Pianette-RXD receive equalizer: integration notes
=================================================

1. Block
========

``rxd_top`` equalizes one PAM4 or NRZ receive lane in ASAP7 at 1.0 GHz. It
takes a 64-sample ADC word on every core_clk cycle and delivers 64 symbols to
the FEC 14 cycles later. It contains 16 instances of the hardened tile
``rxd_tile`` in two columns of eight beside a central spine. The spine holds
the top's own logic, which is the ADC capture, the two feedback loops, the
LMS accumulators, the AXI4-Lite register file on a divided clock and the
clock and reset control. The function, ports and registers are given in the
datasheet and the interface description.

Both levels are routed to GDS and signed off. Release 1.0 (release run
release_1_0) rebuilt both levels from a clean clone of commit f9c392f,
passed the whole sign-off of rxd_tile and of rxd_top with the 16 tiles
merged at the release bars, with twelve faults of the design review
planted and caught, passed the project's own checks and wrote the hand-off
below. Every figure in these notes comes from it. The RTL is frozen at
commit 4b9ac1c (datasheet, section 11), and section 11 lists the changes
since then.

2. Deliverables
===============

2.1 Files
---------

``make handoff`` writes the hand-off into build/handoff/ from the final
layouts and the power checks of ``make signoff``. The following table lists
the files.

=================================================  ==============================================
Content                                            Files
=================================================  ==============================================
layout of rxd_top with the 16 tiles merged         rxd_top.gds
layout of rxd_tile                                 rxd_tile.gds
abstracts                                          rxd_top.lef, rxd_tile.lef
timing views of rxd_top at SS, TT and FF           rxd_top_ss.lib, rxd_top_tt.lib, rxd_top_ff.lib
timing views of rxd_tile at SS, TT and FF          rxd_tile_ss.lib, rxd_tile_tt.lib,
                                                   rxd_tile_ff.lib
final netlists with scan                           rxd_top.v, rxd_tile.v
extracted parasitics of the final layouts          rxd_top.spef, rxd_tile.spef
constraints of rxd_top, functional and shift       rxd_top_func.sdc, rxd_top_shift.sdc
constraints of rxd_tile, functional and shift      rxd_tile_func.sdc, rxd_tile_shift.sdc
power at TT at full, partial and idle load,        power/power.txt, power/power_workload.rpt,
with the routed delays                             power/power_partial.rpt, power/power_idle.rpt
activity that produced each figure (SAIF, gzip)    power/workload.saif.gz, power/partial.saif.gz,
                                                   power/idle.saif.gz
simulation window of each activity record          power/windows.txt
the same without cell delays, as a cross-check     power/zero_delay/ (same file names)
size and MD5 of every file, and the commit         MANIFEST.txt
=================================================  ==============================================

The top's GDS holds the tile's layout once, as the cell ``rxd_tile``, and its
16 tile instances refer to that cell. rxd_tile.gds holds a cell of the same
name, so a chip merge must take the tile from one of the two files only.

Each timing view is written in a session of its own for its corner, from
constraints without a driving cell on the ports, which would otherwise be
counted into every arc. scan_en and test_mode are left free, so one view
carries the arcs of both modes. A view holds delays and checks but no
path exceptions, so the two-cycle paths to the AXI4-Lite handshake outputs
(section 6) must be given in the chip's own constraints.

The sign-off constraints count each port budget from the mean clock arrival
at the port registers through a procedure of the sign-off command. The
hand-off constraints are the same constraints read on the final layout at
SS and written out with every value resolved, each port budget against the
clock pin of a register whose arrival is that mean (-reference_pin), so they
load in any timer that reads the final netlist. The netlists hold the layout's fill and tap
cells, which have no timing model. The parasitics come from the kit's one set
of RC rules, which serves every corner.

power/power.txt gives for each run the power of the top's own cells, of the
16 tiles and of both, each as internal, switching, leakage and total power in
watts.

The following table gives what produces each file and what in the project
reads it. The top's own LEF and Liberty are written for the chip, and
nothing in the project reads them.

=======================  ==========================================  ==============================================
Files                    Produced by                                 Read by
=======================  ==========================================  ==============================================
rxd_tile.gds             the tile's GDS merge (flow/gds)             the top's GDS merge, the tile's sign-off (DRC,
                                                                     LVS)
rxd_top.gds              the top's GDS merge, with the tile's GDS    the top's sign-off (DRC, LVS)
rxd_tile.lef             the tile's view stage at SS                 the top's floorplan, placement, routing, GDS
                                                                     merge and sign-off
rxd_tile_*.lib           the tile's view stage, one session a        the top's layout stages (SS and FF), the top's
                         corner                                      views and sign-off (SS, TT and FF), the
                                                                     hand-off constraints of the top (SS)
rxd_top.lef,             the top's view stage, one session a         nothing in the project
rxd_top_*.lib            corner
rxd_tile.v, rxd_top.v,   the final stage of each level               the project's flat timing and power checks;
SPEF                                                                 scan, power-up, gating and SLVT checks write
                                                                     the netlist again from the database
\*.sdc                   write_sdc.tcl on the final layout at SS     nothing in the project; sign-off reads the
                                                                     constraints of constraints/
power/                   check-power-timed and check-power           nothing in the project
=======================  ==========================================  ==============================================

2.2 Corners
-----------

The following table gives the corners of the views. The datasheet fixes only
SS, and TT and FF are the kit's typical and fast libraries at the conditions
that the views state.

======  ========  ===========  ==========================================
Corner  Supply    Temperature  Use
======  ========  ===========  ==========================================
SS      0.63 V    100 C        setup, clock insertion and skew
TT      0.70 V    25 C         power, clock slew
FF      0.77 V    0 C          hold
======  ========  ===========  ==========================================

Sign-off timed setup and hold at every corner. Setup is tightest at SS and
hold at FF.

3. Physical integration
=======================

3.1 Outline
-----------

rxd_top is 176.256 by 540.0 um (95,178 um2) with its origin at the lower left
corner. The width is 102 times 1.728 um (32 sites) and the height 250 times
2.16 um (8 rows), and the core stands 1.08 um inside every edge. The block
was built and signed off in orientation N, and every position below is given
for it. The layout scripts set no halo around the block. The tiles are
60.48 by 58.32 um, and tile t stands in row t / 2 (rounded down), even tiles
in the west column and odd tiles in the east (datasheet, section 7.3).

3.2 Pins
--------

The following table gives the 1,058 signal pins of rxd_top by edge, as the
final layout holds them. Every pin is 0.024 um wide and reaches 0.3 um in
from the die edge.

======  =====  =====  ==============================================================
Edge    Layer  Pins   Ports and their span along the edge
======  =====  =====  ==============================================================
South   M5     452    adc_data and adc_valid (x = 64.0 to 112.2 um), core_rst_n,
                      scan_en and test_mode (x = 58.8 to 62.1 um)
North   M5     285    sym_data and sym_valid (x = 64.1 to 112.1 um), axi\_,
                      cfg_rst_n and cfg_phase (x = 5.9 to 62.7 um), scan_in and
                      scan_out bits 160 to 183 (x = 113.9 to 170.0 um)
West    M4     161    core_clk (y = 270.012 um), scan_in and scan_out of the
                      even tiles (y = 10.0 to 530.0 um)
East    M4     160    scan_in and scan_out of the odd tiles (y = 10.0 to 530.0 um)
======  =====  =====  ==============================================================

adc_valid and sym_valid stand at x = 88.14 um, the middle of the spine. The
samples of the even tiles take the west half of the adc_data span and those
of the odd tiles the east half, so the bits are not in index order along the
edge. sym_data follows the same rule. Each tile's scan ports lie beside that
tile's row.

The supply pins are the M9 straps, 27 for each of VDD and VSS. They are
2.0 um wide and run from y = 1.071 to 538.929 um at a pitch of 6.48 um for
each rail, VSS from x = 2.70 um and VDD from x = 5.70 um.

3.3 Routing layers
------------------

Signals use M1 to M7, and the tiles M1 to M5 alone. M7 also carries the
spine's north-south buses over the tiles. M8 and M9 carry only the supply
grid, whose straps take 62% of each layer. The documents reserve no track
over the block for the chip, and the abstract blocks each layer that the
block uses over the whole outline, so chip signals are routed around it.

4. Supplies
===========

4.1 Grid
--------

The block has one supply domain with the nets VDD and VSS. The following
table gives its grid (datasheet, section 7.4). Spacing and pitch are given
for each rail.

======  ==========  ============  ==========  ================================
Layer   Width (um)  Spacing (um)  Pitch (um)  Use
======  ==========  ============  ==========  ================================
M1, M2  0.018       n/a           cell row    rails of both levels
M5      0.12        0.072         10.8        tile supply pins, top's own rows
M6      0.288       0.096         5.4         top, lands on the tiles' M5 pins
M7      0.416       0.128         6.48        top
M8      2.0         1.0           6.48        top
M9      2.0         1.0           6.48        top, supply pins
======  ==========  ============  ==========  ================================

4.2 Feed points and IR drop
---------------------------

The grid is fed at its M9 straps from bumps at a pitch of 50 um for each
rail, with the VDD bumps offset by half a pitch in x and in y against the
VSS bumps. Relative to the block's origin the VSS bumps stand at x = 25, 75,
125 and 175 um and y = 25 to 525 um, and the VDD bumps at x = 50, 100 and
150 um and y = 50 to 500 um. Each pad of 16 um feeds the M9 straps of its
rail below it at the pad's centre. This gives 99 feed points for VSS and 70
for VDD, which sign-off took as ideal supplies. The VSS bumps at x = 175 um
overhang the east edge and reach only the strap at x = 171.18 um.

The static drop is at most 3% per rail, split as 1.0% in the tile and 2.0%
in the top (datasheet, section 8.4). The following table gives the measured
drops.

=========  ======  ======  ================  ====================
Level      Rail    Budget  Measured          Run
=========  ======  ======  ================  ====================
rxd_tile   VDD     1.0%    0.34% (2.4 mV)    release 1.0
rxd_tile   VSS     1.0%    0.35% (2.4 mV)    release 1.0
rxd_top    VDD     2.0%    1.89% (13.2 mV)   release 1.0
rxd_top    VSS     2.0%    1.95% (13.7 mV)   release 1.0
=========  ======  ======  ================  ====================

The worst drops of both rails lie at the south end of the spine, near
x = 110.9 um and y = 9.7 to 10.0 um. Release run 8 gave 1.54% and 1.64%
on an earlier placement of the top, and the cause of the rise was not
looked into. The chip must provide a bump of each rail at
every position above, on the 50 um grid aligned to the block's origin. The
two levels use the whole 3%, so any drop in the chip's grid or package
above the feed points comes on top of it. If the chip's bumps stand
elsewhere, the block's static drop must be analysed again with the chip's
own feed points.

5. Clocks
=========

core_clk is the only clock input. It enters on the west edge on M4 at
y = 270.012 um, and the block's own tree takes it to the spine centre, the
16 tile clock pins and the top's registers, which are balanced to the tiles'
mean arrival (datasheet, section 8.3). cfg_clk is core_clk behind a clock
gate at the north end of the spine that opens every second cycle, so it is
core_clk divided by two (2.0 ns). It stops during a core reset. The output
cfg_phase is high in each core_clk cycle that ends with a cfg_clk edge.

The following table gives the clock figures of the flat timing of both
levels in release 1.0, as mean arrivals from the core_clk port.

=======================================  =====  =====  =====
Figure (ps)                              SS     FF     Limit
=======================================  =====  =====  =====
Insertion to the core_clk flops          500.7  269.8  595
Insertion through the cfg_clk gate       488.5  259.0  714
Skew over all 35,777 core_clk flops      45.6   28.8   100
=======================================  =====  =====  =====

Sign-off puts the core_clk port registers within 26.7 ps of their mean
arrival and the cfg_clk port registers within 6.6 ps at SS. The chip's clock
tree must treat the core_clk pin as one sink with the insertion above,
because the port budgets of section 6 count from the mean arrival at the
port registers. The block was signed off with 30 ps of setup and 8 ps of
hold uncertainty on both clocks and 5% OCV, and the jitter of the chip's
clock must stay within that uncertainty.

The figures above were measured with the constraints' BUFx4_ASAP7_75t_R
driving core_clk. The timing views carry the tree without a driver, as
tables of the earliest and latest register clock arrival against the input
slew at core_clk. For a rising edge at the sharpest slew of the table these
are 433.1 and 496.4 ps at SS and 236.1 and 273.9 ps at FF in rxd_top_ss.lib
and rxd_top_ff.lib.

In scan shift core_clk runs at 100 MHz. test_mode then opens the cfg_clk gate
on every edge, so cfg_clk runs at the shift rate.

6. Interfaces and timing budgets
================================

The budgets are the delays outside the block, counted from the mean clock
arrival at the block's port registers (datasheet, section 8.1). Sign-off
drove every input with BUFx4_ASAP7_75t_R and loaded every output with 10 fF,
and every minimum delay is 0. The following table gives the budgets in
functional mode.

===================================  ===  ========  ========  =================
Ports                                Dir  Clock     Max (ps)  Driver or load
===================================  ===  ========  ========  =================
adc_data, adc_valid                  in   core_clk  350       BUFx4_ASAP7_75t_R
sym_data, sym_valid                  out  core_clk  450       10 fF
axi\_ inputs                         in   cfg_clk   1,000     BUFx4_ASAP7_75t_R
axi\_ outputs                        out  cfg_clk   1,000     10 fF
core_rst_n, cfg_rst_n                in   core_clk  350       BUFx4_ASAP7_75t_R
cfg_phase                            out  core_clk  450       10 fF
scan_en, test_mode, scan_in          in   core_clk  350       BUFx4_ASAP7_75t_R
scan_out                             out  core_clk  450       10 fF
===================================  ===  ========  ========  =================

In scan shift every port has 3,000 ps, 30% of the 10 ns period, against
core_clk, or against cfg_clk for the axi\_ ports.

The AXI4-Lite port changes and is sampled only at the core_clk edges that
end a cycle with cfg_phase high, so a master on core_clk must drive and
sample it at those edges alone (interface description, section 1). The
handshake outputs (axi_awready, axi_wready, axi_bvalid, axi_arready and
axi_rvalid) change only at edges after which cfg_phase is low, and are timed
as two-cycle paths from core_clk. The chip's constraints must keep these
paths. axi_bresp and axi_rresp are tied to OKAY, and address bits 1 and 0 are
not read. In functional mode scan_en and test_mode must be held at 0.

7. Resets and power-up
======================

Both resets are active low and pass two synchronizer stages on core_clk at
assertion and at release, so core_clk must run whenever the block is
powered. At power-up both resets must be low. They can be released in
either order. The register file resets on its first cfg_clk edges, and the
datapath becomes ready once the register file has left reset and the reload
has copied the registers into the tiles and the accumulators (datasheet,
section 6.5).

The following table gives the first accesses after a core reset, with E the
first core_clk edge at which core_rst_n is sampled high (datasheet, section
6.4).

==================================  =============================================
Event                               Edge
==================================  =============================================
Handshake outputs follow the slave  from the cycle after E + 2
cfg_clk edges resume                E + 4, E + 6 and on
AXI4-Lite read                      served as soon as cfg_clk runs
AXI4-Lite write                     taken once the datapath is ready
First word accepted at adc_data     E + 128, or X + 125 when the register file
                                    leaves reset at cfg_clk edge X after E + 3
==================================  =============================================

Words offered before the datapath is ready are discarded, and sym_valid and
sym_data stay 0 until the first word comes out. Software can poll the ready
bit, bit 0 of STATUS at 0x018.

A core reset alone loses the words in flight, stops cfg_clk and holds the
handshake outputs low while a transfer waits. A cfg reset alone resets the
register file and loses a transfer in progress, so the AXI4-Lite master must
be reset with the port. The datapath then runs on with its configuration.

8. Test
=======

rxd_top has 184 scan chains, 10 in each tile and 24 of its own. They hold
36,524 flops, which is every flop except the four of the two reset
synchronizers. The following table gives the chains.

==================================  ========  ==========  ===================================
Chains (scan_in and scan_out bits)  Clock     Flops       Pins
==================================  ========  ==========  ===================================
10t to 10t + 9, tile t              core_clk  188 or 189  M4, west edge for even t and east
                                                          edge for odd t, beside the tile
160 to 183 except 164, 172, 180     core_clk  268 or 269  M5, north edge
164, 172 and 180                    cfg_clk   250 or 251  M5, north edge
==================================  ========  ==========  ===================================

Shift runs at 100 MHz with scan_en and test_mode at 1 and both resets held
inactive. scan_en is also the test enable of the tiles' clock gates, and it
reaches its loads through a buffer tree of its own in each level. The
longest chain holds 269 flops against the flow's limit of 300.

Each flop passes its inverted output (QN) to the next scan input, so a chain
inverts its data once a flop. The 66 chains of odd length return their data
inverted at scan_out. These are chains 3, 6 and 9 of every tile and the 18
top chains of 269 and 251 flops.

9. Power
========

Power is the standard-cell power of both levels at TT, taken on the final
netlists and parasitics with the activity of three testbench runs, each
recorded over a window of steady traffic (datasheet, section 8.5). The
runs are played with the routed delays of both levels at TT, so glitches
count where a cell passes them at full swing. The simulator rejects a
pulse shorter than the delay of the cell or wire that it crosses, which is
the usual inertial delay of gate-level simulation. The following table
gives the figures of release 1.0.

=========  ============================  ========  ==========  =========  =====
Run        Traffic                       Window    Power (mW)  Of full    Limit
=========  ============================  ========  ==========  =========  =====
workload   every cycle valid             1,068     171.9       100%       n/a
partial    83 valid cycles in every 200  1,600     76.2        44.3%      55%
idle       adc_valid low, AXI quiet      1,966     2.79        1.6%       15%
=========  ============================  ========  ==========  =========  =====

The windows are in core_clk cycles. At full load the 16 tiles take
144.0 mW and the top's own cells 27.9 mW, of which 0.30 mW is leakage in
all.

The same runs without cell delays, kept as a cross-check in
power/zero_delay/, gave 158.6 mW, 70.3 mW and 2.79 mW, so the delays add
8.4% at full and partial load and nothing when idle. Pulse rejection
looser than the cell delay raised the tiles' power by up to 20% or 38% in
a shorter run (runs/glitch_01.rst), so a chip budget should keep margin
above the figures of the table. Sign-off's own figure of 112.6 mW on its
workload counts each tile with the 5.84 mW of the tile's own run.

10. Known limits
================

The following points of the signed-off block matter to the chip:

- The design holds about 60% of the planned cell count (257,771 placed
  cells against about 414,000), because the tile maps onto full-adder cells
  (datasheet, section 9). It is not padded.
- The DRC deck of the top's sign-off ran on 195 of the die's 972 windows,
  which the sign-off tool draws itself, and that of the tile on 36 of its
  42 windows, all clean. No further draws were made on the layouts of
  release 1.0. On the earlier layouts of release runs 5 to 8, which
  are equal, 40 further draws of the top brought the windows checked to
  937, every window over the spine among them, and two further draws of
  the tile reached all 42, all clean (runs/drc_draws_05.rst,
  runs/drc_draws_06.rst, runs/drc_draws_07.rst). 35 windows of the merged
  GDS, all over the tiles, were in no draw, where the tile's own GDS was
  checked whole. The 194,185 to 203,395 markers a top draw in 15 rules
  that stock blocks break too were not judged.
- The tail loop can lock after a burst of decision errors, with about half
  of the symbols wrong, when the lookahead coefficients are near full
  cancellation. The datasheet (section 3.3) gives the bound that the
  reference model found, how IIR_STATE shows a lock and how software
  clears it without a core reset.
- The kit has no LVS deck. Sign-off traced the metal and vias of the GDS to
  the cells' pins and extracted no device.
- The kit states no antenna rules, so no antenna repair was made.
- The power figures count glitches that pass a cell at full swing, and
  more power with looser pulse rejection is possible (section 9). Only TT
  was simulated with delays.
- Sign-off times the top with the tile's timing views. The flat timing of
  both levels passed in both modes at SS and FF, with one extraction for
  both corners.
- The static drop assumes the bumps of section 4.2 as ideal supplies. The
  top's drop of 1.95% leaves 0.05 points of its share.
- The two-cycle paths of the handshake outputs rest on the testbench's
  assertion at the ports, and sign-off does not prove them.
- The equivalence with the RTL is not a full proof. In the tile 504 of
  5,720 compare points (the FFE's products and sums) and at the top 286 of
  23,611 rest on 20,000 random cycles. Both levels are compared with scan_en
  and test_mode at 0 only.

11. Release 1.0
===============

11.1 Version
------------

Release 1.0 of rxd_top and rxd_tile is commit f9c392f. Its
``make signoff`` from a clean clone rebuilt both levels to GDS, ended
SIGNOFF PASS for rxd_tile and for rxd_top with the 16 tiles merged at the
release bars, with the twelve planted faults of the design review caught,
passed the project's checks and wrote the hand-off in 102
minutes (runs/release_1_0.rst). The closure of timing, power and layout is
set out by class in runs/closure.rst.

11.2 Changes since the RTL freeze
---------------------------------

The RTL was frozen at commit 4b9ac1c (datasheet, section 11). The following
table gives the changes that release 1.0 holds since then, each with its
reason and record.

=======  ============================================  ============================================  ========================
Commit   Change                                        Reason                                        Record
=======  ============================================  ============================================  ========================
7782ad0  The epoch shadow of rxd_top's LMS unit takes  Bench run regs failed, because the shadow     runs/mutants_seed2.rst
         a tap write that replaces the update of       kept the update and epoch m + 1 ran on the
         word 16m                                      replaced tap (datasheet, section 3.8)
786f263  The top's scan enable tree is built again     Sign-off's slew limit failed at               runs/release_03.rst,
         after the clock gates move                    u_config.u_gate_slot.u_icg/SE, 0.323 ns       runs/release_04.rst
                                                       against 0.32 ns
6d77602  u_slicer.point_e5 of the tile is one packed   Sign-off's rtl check left one to three bits   runs/rtl_pairing_01.rst
         register, logic [3:0][POINTS-1:0][12:0]       of the unpacked array without a partner
6d77602  The tile's placement is routability-driven    The new register order overflowed 7 global-   runs/rtl_pairing_01.rst
         at a density of 0.65 (was 0.68)               route gcell edges over the FFE adder trees
5f695aa  The reported power is timed, with the         Power without cell delays leaves glitches     runs/glitch_01.rst
         routed delays of both levels at TT            out
=======  ============================================  ============================================  ========================

The rtl check named the bits of the unpacked array by one flat index on the
RTL side and by three indices in the netlist, and which bits it left
unpaired depended on the layout and the random seed. The packed register
carries one flat index on both sides, so the check pairs every bit and the
retimed entry for it was removed. It keeps the function. The equivalence
checker proves the tile's synthesized netlist equal to the RTL of the
freeze (``make equiv-tile-freeze``). The outline goal
of rxd_top (die area at most 95,178.3 um2, 176.256 by 540.0 um) moved to
the top's locked sign-off limits and is unchanged.

11.3 Hand-off
-------------

The hand-off holds the files of section 2.1. Its power/ folder holds the
timed reports and activities at idle, partial and full load, which
``make check-power-timed`` writes after ``make check-power``. The
simulator of that check rejects a pulse shorter than the delay of the cell
or wire that it crosses. The idle and partial ratios are judged on these
timed figures. The zero-delay reports and activities stand beside them in
power/zero_delay/ as a cross-check, with the same file names.

11.4 Corners and modes
----------------------

The timing views are written at SS, TT and FF (section 2.2), each in a
session of its own. The constraints are given for the func and shift
modes of each level. One view carries the arcs of both modes, because
scan_en and test_mode are left free, and it holds no path exceptions
(section 2.1).

11.5 Known limits
-----------------

Section 10 gives the known limits of the release, with two changes since
release run 8. The unpaired bit of u_slicer.point_e5 is closed, so the
equivalence item holds only the top's compare points that rest on random
cycles (286 of 23,611 in release 1.0) and the comparison with
scan_en and test_mode at 0. Glitch power is now in the reported figures,
as a low estimate that counts only pulses passing a cell at full swing.
The further DRC draws of the top were made on the layouts of release runs
5 to 8, before the tile's placement changed.

12. Release 1.1
===============

12.1 Version
------------

Release 1.1 of rxd_top and rxd_tile is commit 5636395. Release 1.0
(commit f9c392f) is the previous release. Its ``make signoff`` from a clean
clone, which rebuilds both levels, signs them off at the release bars with
the twelve planted faults, runs the project's checks and writes the
hand-off with its manifest, is recorded in runs/release_1_1.rst.

12.2 Changes since release 1.0
------------------------------

Release 1.1 lowers the power at full load and keeps the function, the
latency of 14 cycles and the throughput of one word per cycle. The
following table gives the changes, each with its reason and record.

=======  ============================================  ============================================  ===========================
Commit   Change                                        Reason                                        Record
=======  ============================================  ============================================  ===========================
bae47ba  The tile's taps, slicer offsets and points    They ran their clocks on every valid word     runs/power_recovery_01.rst
         load only when they may change, behind gates  and changed once in a thousand cycles
         of their own
bae47ba  The tile's word hold of edges 7 to 9 is a     Each word was copied through three            runs/power_recovery_01.rst
         ring of three registers                       registers
bae47ba  The rows load the taps in use only after the  As for the tile's taps                        runs/power_recovery_01.rst
         LMS changes them
bae47ba  The tile's valid bits and copy flags run      The free-running branch drew idle power       runs/power_recovery_01.rst
         behind the entry gate
8a99041  SLVT cells whose paths keep 15 ps take their  SLVT leakage set most of the idle power       runs/power_recovery_01.rst
         LVT twin in the ECO stage of both levels
8a99041  The tile keeps the outline of the RTL freeze  The added cells grew the derived outline by   runs/power_recovery_01.rst
                                                       one grid column, against the top's goal
=======  ============================================  ============================================  ===========================

The block's ports, pins, outline and supplies are those of release 1.0,
and its timing views were written again. The datasheet (section 5)
describes the new gates. Their
edges change no output, so sign-off's bench does not see them. The
lockstep bench (``make check-lockstep``) runs the tile against the RTL of
release 1.0 under random traffic and finds the outputs of every valid word
equal, and it checks the new gates' edges from the ports.

12.3 Hand-off
-------------

The hand-off holds the files of section 2.1 with the same names as in
release 1.0. Its power/ folder holds the timed reports and activities, and
power/zero_delay/ the zero-delay ones.

12.4 Known limits
-----------------

Section 10 gives the known limits, with these changes since release 1.0:

- The equivalence checker cannot pair the ring of the word hold with the
  hold registers of release 1.0, so the function across the change rests on
  the twelve testbench runs and the lockstep bench, not on a proof.
- The outputs of edge 11 that carry a bubble's result differ from release
  1.0 while the clock gating enable is low. No register of rxd_top keeps a
  bubble's result, and no block output shows it.
- The signed-off setup slack is smaller: +9.5 ps in the tile, whose worst
  path runs from the tap inputs through the tap compare to the gate enable.

13. Release 1.2
===============

13.1 Version
------------

Release 1.2 of rxd_top and rxd_tile is commit 543b5f2. Release 1.1
(commit 5636395) is the previous release. Its ``make signoff`` from a clean
clone is recorded in the run record Release run 1.2.

13.2 Changes since release 1.1
------------------------------

Release 1.2 lays out rxd_top again. The RTL of both levels, the tile's
layout, the ports, pins, outline, supplies and bumps are those of release
1.1, and the top's timing views and hand-off files were written again. The
following table gives the changes.

=======  ============================================  ============================================
Commit   Change                                        Reason
=======  ============================================  ============================================
c9e55fc  The top's route and ECO stop on every router  They counted markers between VDD and VSS
         marker, and its global route on any           apart without stopping, and no stage read
         overflowing gcell edge, as the tile's do      the global route's overflow
bc4f5a4  Each placement zone of the top takes the      The top's global route overflowed on 68
         free cells whose zoned neighbours all lie in  gcell edges round the centre zone, where
         it                                            the centre's logic stood outside it
543b5f2  The top's sign-off record was written again   The top's wires are 8.1% shorter
=======  ============================================  ============================================

13.3 Clocks and power
---------------------

The following table gives the clock figures of the flat timing of both
levels in release 1.2, as in section 5.

=======================================  =====  =====  =====
Figure (ps)                              SS     FF     Limit
=======================================  =====  =====  =====
Insertion to the core_clk flops          504.6  267.2  595
Insertion through the cfg_clk gate       478.9  261.8  714
Skew over all 35,866 core_clk flops      52.2   29.9   100
=======================================  =====  =====  =====

The following table gives the power of release 1.2, timed at TT as in
section 9.

=========  ==========  =========  =====
Run        Power (mW)  Of full    Limit
=========  ==========  =========  =====
workload   152.2       100%       n/a
partial    70.3        46.2%      55%
idle       2.67        1.8%       15%
=========  ==========  =========  =====

At full load the 16 tiles take 127.2 mW and the top's own cells 25.0 mW.
At idle the top takes 1.94 mW and the tiles 0.73 mW. Idle power rose by
0.41 mW against release 1.1, most likely in the top's clock tree, which
has 824 buffers against 479.

13.4 Known limits
-----------------

Sections 10 and 12.4 give the known limits, with these changes since
release 1.1:

- The top's static drop is 1.70% on VDD at the south end of the spine and
  1.49% on VSS.
- The skew across the hierarchy at SS rose from 27.5 to 52.2 ps, between
  the earliest register of tile 7 and the latest of tile 11.

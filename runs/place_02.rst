==========================================
Placement run 2: both levels
==========================================

1. Run
======

Both levels were synthesized and placed again at commit c84f0c3, after the
fixes that placement run 1 called for, on 8 threads: ``make synth-tile
tile-place tile-views synth-top top-place``. The tile took 1 s to floorplan
and 9 s to place (477 MB), the top 2 s and 29 s (769 MB).

2. Results
==========

Both levels meet the placement goal of a WNS no worse than -50 ps at SS with
scan flops, clock gates, 5% OCV and 30 ps of uncertainty.

The following table gives the figures of this run.

========================  =============  ================
Figure                    rxd_tile       rxd_top
========================  =============  ================
WNS core_clk (ps)         +11.5 +42.3
WNS cfg_clk (ps)          n/a +346.7
TNS (ps)                  0 0
Hold at ideal clocks      +6.3 +9.4
Placed cells              13,047 40,565
Of which buffers          660 20,462
Flops (scan)              1,883 6,395
SLVT                      1,240 2,296
Utilization               61.1% 66.3%    (tiles included)
Die (um)                  60.48 x 58.32  176.256 x 540.0
========================  =============  ================

The floorplan check passes at both levels (15 and 19 items). With the 16
tiles the design holds 249,317 placed cells, of which 8.9% are SLVT.

The tile's worst path is still the FFE sum stage. The top's worst core_clk
path is the LMS correlation sum at the spine centre, and its worst cfg_clk
path runs from axi_araddr to the read data register.

3. Notes
========

The top's repair inserted about 20,000 buffers on the long spine nets. The
top's synthesized netlist holds 19,909 cells, within its limit of 28,000.
The tile views used by the top come from the placed tile with ideal clocks,
so they must be written again after the tile's clock tree and routing.

4. Not checked
==============

Clocks were ideal, and no clock tree, route, extraction or IR drop analysis
ran. The tile views hold the functional mode only.

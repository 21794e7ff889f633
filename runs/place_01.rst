==========================================
Placement run 1: both levels
==========================================

1. Run
======

The first placement of both levels ran at commit e84b0cd (RTL) with the
flow as it was then, on 8 threads. The tile placed cleanly. The top placed,
but three faults of the RTL and the package stopped it.

2. Findings
===========

The tile's worst path is the FFE product stage, about 25 levels of full
adders, with wire loads under 10 fF, so its depth is the RTL's and not the
layout's. It met 1.0 GHz by 7.4 ps.

The top missed by 384 ps on five cfg_clk paths, all to the AXI4-Lite
handshake outputs:

::

    Startpoint: u_clock_reset.core_reset_q$_DFF_P_ (clocked by core_clk)
    Endpoint: axi_awready (output port clocked by cfg_clk)
       1000.0   clock core_clk (rise edge)
       1372.0   data arrival time
        970.0   data required time
       -402.0   slack (VIOLATED)

The outputs were masked by core_clk registers, launched at a core_clk edge
that falls between two cfg_clk edges. With a 1.0 ns output budget on a
2.0 ns clock that leaves nothing, so no placement could meet it.

The timer also left 208 top endpoints unconstrained. They capture 13 tile
output bits that are always 0 (bit 0 of the decision sum and of each
correlation, since each is a sum of four odd terms), which synthesis tied
off, so the tile's timing view has no arc for them.

The top has 6,431 scan flops, which need at least 22 chains of 300 flops.
The package gave 16, so the chains were 406 flops long and the floorplan
check failed on them.

3. Fixes
========

- The tile now sends half the sums and half the correlations, and the top
  doubles the totals, so no tile output is constant (commit 4b9ac1c).
- The handshake masks are registers that change only at edges after which
  cfg_phase is low. A master on core_clk then samples any change two cycles
  later at the earliest, which the testbench asserts at the ports, and the
  constraints time those paths over two core_clk cycles.
- TOP_CHAINS is 24.

4. Figures
==========

The following table gives the figures of this run.

====================  ==========  ===============
Figure                rxd_tile    rxd_top
====================  ==========  ===============
WNS (ps)              +7.4        -383.7 (cfg_clk)
TNS (ps)              0           -1,873
Hold (ps)             +6.0        +9.8
Unconstrained         0           208
Placed cells          12,946      40,362
Utilization           61.0%       17.4% (own cells)
Longest scan chain    189         406
====================  ==========  ===============

5. Not checked
==============

Clocks were ideal, and no route, extraction or IR drop analysis ran.

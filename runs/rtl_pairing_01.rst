==================================================
Register pairing of the slicer's comparison points
==================================================

1. Cause
========

Since the first whole sign-off of rxd_tile (runs/tile_route_01.rst) the
tile's configuration listed u_slicer.point_e5 under [[retimed]], because
one of its 364 bits found no partner in the rtl check. Synthesis moved no
register there, so the entry rested on a premise that was not true.

The rtl check's own scripts in the sign-off output folder show how the two
sides are named. The RTL is read by read_slang, flattened and written as
JSON after ``rename -enumerate``, so its flip-flops lose their names and
each bit is known by the wire that it drives. The unpacked array
``logic signed [12:0] point_e5 [4][POINTS]`` is one 364-bit wire there,
whose bits carry a flat index with element [0][0] at the top
(u_slicer.point_e5[233] is element [1][3], bit 12). The final netlist is
read by read_verilog, and its flip-flops keep synthesis's names with three
indices (u_slicer.point_e5[1][3][12]$_DFF_P_). The two names of one bit
differ, unlike those of every other register of the tile, whose arrays have
at most one unpacked dimension.

Runs of the rtl check alone, without the entry, showed that the bits left
without a partner are not fixed properties of the design. The following
table gives them.

===============================  ======  ======================================  =====================
Layout                           Seed    RTL bits without partner                Result
===============================  ======  ======================================  =====================
commit 4e019e1, rebuilt          1       point_e5[233]                           FAIL, 4 holds differ
commit 4e019e1, rebuilt          7       point_e5[128], [129], [142]             FAIL, 4 holds differ
release run 8 (commit 99d3380)   1       none                                    PASS
release run 8 (commit 99d3380)   7       none                                    PASS
===============================  ======  ======================================  =====================

The synthesized netlists of the two layouts are the same file, and the
flip-flops and gates around point_e5[1][3][12] are the same in both final
netlists. Only the layout's buffers differ. So the pairing of the
differently named bits depends on the random runs of the check and on the
rest of the netlist, and when a bit is left out, the error-sign holds that
read it (hold_e6) fail. Why the check chooses one bit over another was not
determined, because that lies inside the check and not in its scripts.

2. Fix
======

The comparison points became one packed register (commit 6d77602):

::

    logic [3:0][POINTS-1:0][12:0]  point_d;
    logic [3:0][POINTS-1:0][12:0]  point_e5;

and each slicer compares with ``$signed(point_e5[u][k])``. The RTL read and
the netlist then both name each bit by one flat index
(u_slicer.point_e5[233]$_DFF_P_ in the netlist), and the [[retimed]] entry
was removed.

``make equiv-tile-freeze`` proves the new synthesized netlist against the
RTL of the freeze (commit 4b9ac1c). Its reference names the frozen array by
words, so the 28 word registers of point_e5 are first joined into one
364-bit register of the packed name, with each word wire a slice of it, and
nothing else changes (tools/join_words.py). The equivalence check of
build/rxd_tile/1_synth.v against the RTL of 4b9ac1c passed in 12 s, with
scan_en and test_mode held at 0. Its log lines stand in tools/README.rst,
section 6.

The same check with the words joined in the wrong order failed (exit 2,
16 points of hold_e6 not proved), and without the join it could not relate
the renamed bits and also failed (exit 2). The proof holds scan_en and
test_mode at 0, as the other proofs of the synthesized netlists do.

The new register order changed the synthesized netlist (12,038 cells
against 12,101), and global routing of the tile then overflowed 7 gcell
edges over the FFE adder trees beside an M5 strap. The tile's placement is
now routability-driven at a density of 0.65, which routed with no overflow
(flow/rxd_tile/place.tcl).

3. Results
==========

The following lines are from the rtl check of the tile's whole sign-off run
on the new layout, without any [[retimed]] entry.

::

    PASS  rtl          6 of 6 items passed, 944 s
            note: not a full proof: 504 of 5720 compare points rest on
              20000 random cycles (g_position[0].u_ffe.sum_e4[0], ...)

The following table gives the check before and after.

=======================  ================================  ================================
Item                     Release run 8 layout, no entry    New layout, no entry
=======================  ================================  ================================
registers compared       1,928                             1,888
registers paired         1,928 of 1,928                    1,888 of 1,888
points on random cycles  504 of 5,840                      504 of 5,720
[[retimed]] entries      1 in the configuration            0
=======================  ================================  ================================

The rtl check alone also passed with seeds 1, 3 and 7 on a netlist of the
new RTL after the clock tree, from a trial placement at a density of 0.68. The 504 points that rest on random cycles are the
FFE's products and sums, as before. The count of compared registers fell
by 40, which section 4 accounts for.

4. The 40 registers
===================

The 40 registers are not flip-flops. The tile RTL of both commits (99d3380
and f9c392f) and both final netlists (a layout of 99d3380 and the release
1.0 layout) hold exactly 1,883 flip-flop bits, with the same bit count under
every register name. Both netlists also hold the same 14 clock gates and 3
tie cells. The counts were taken by reading each RTL and each netlist with
Yosys and counting flip-flop bits by name, with scripts kept outside the
project.

The two readings differ only in how the netlist names the bits of
u_slicer.point_e5. At run 8 the netlist named them by three indices
(point_e5[1][3][12]) and the RTL read by one flat index (point_e5[233]), so
none of its 364 bits had a matching name. At release 1.0 both sides use the
flat index.

The counts fit the following account, which the figures support but which
was not read from the check itself:

- Bits that always hold equal values, and whose netlist names match no RTL
  name, count once more for each bit beyond the first of their set.
- At release 1.0 these are three sets in u_slicer.offset_e4 (bit 0 of all
  four words, and bits 8 and 9 of words 1 and 2), 8 bits in all. That gives
  1,883 + 5 = 1,888. The sets were found by evaluating offset_e4 for all
  131,072 values of its inputs.
- At run 8 point_e5 adds 20 such sets holding 60 bits, which gives
  1,883 + 5 + 40 = 1,928. Examples are bit 0 of the threshold points of one
  state, and bits 11 and 12 of the fifth and sixth points. These sets follow
  from the arithmetic of section 3.4 of the Pianette-RXD specification, and
  200,000 random slicer inputs showed no other.

Two things remain unexplained. The account matches the probe with seed 1
(1,927 paired and one unpaired) but not the probe with seed 7, which counted
1,926 where it gives 1,924. Equal bits among registers whose names already
match were not searched.


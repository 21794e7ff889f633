==================================================
Mutant survivors in the clock gating: a gate check
==================================================

1. Cause
========

Sign-off's mutant check at commit f576f71 left four survivors in the tile
(28 of 30 and 18 of 20) and one in the top (29 of 30 and 20 of 20):

::

    survivor 19 (all): rtl/rxd_tile.sv:71: gates_open stuck at 0 in '{word_valid, entry_en_q} | {10{gates_open}}', in the logic of stage_enable (Yosys's $or, pin B, bit 4 of 10)
    survivor 22 (all): rtl/rxd_clock_gate.sv:12: g_stage_gate[10].u_gate.test_enable inverted at pin SE of g_stage_gate[9].u_gate.u_icg
    survivor 90 (control): rtl/rxd_tile.sv:116: gate_en_q stuck at 0
    survivor 111 (control): rtl/rxd_tile.sv:69: gates_open inverted in 'entry_en_q | (|word_valid) | cfg_write_q[1] | cfg_write_q[3] | reset_q | gates_open', in the logic of entry_enable
    survivor 17 (all): rtl/rxd_top_row.sv:104: the value after 'if (reset_q) begin' stuck at 1, in the logic of u_row_2.entry_q

Each one changes only which tile registers are clocked: a stage gate that
stays shut with gating off, a stage gate or an entry gate that stays open
with gating on, or a word that enters tiles 4 and 5 with no valid bit
behind it. The testbench compared only the ports, which none of them
reaches.

2. Check
========

The generator now writes gates.hex for every run, with three expectations
for the edge before each cycle: the tile stage gates closed, the entry and
configuration gates closed, and every tile gate open. The rules and
margins are those of the datasheet, section 10.2. Section 5 gained the
sentence that with gating disabled every tile gate passes every edge, and
section 6.2 now states that a core reset sets the working copies to their
reset values until the reload, as the RTL does.

``make check-gates`` builds the testbench with GATE_CHECK defined and
tb/cells/icg_count_model.sv, a model of the kit's clock gate cell that
counts the edges that each class of tile gate passes, by its instance
name. The bench checks the counts in every cycle against gates.hex. A run
fails on a mismatch, when no tile gate was counted, when it expects a
class of gate of which none was found, and when its gates.hex is missing,
cut short or a line too long, as the idle run did on such scratch copies.
Built with the plain model in place of the counting one, every run failed
with ``ERROR: no tile clock gate was counted``. The check runs in CI after
the model's tests.

Sign-off's bench is built without GATE_CHECK and with the plain model, so
it still judges the ports only. Two other ways were tried and not kept.
With the counters in the bench's model that sign-off also uses, its
mutant check caught 30 of 30 and 20 of 20 at both levels, but its
gate-level runs of the tile failed, because sign-off flattens the tile
netlist into primitives and no gate was left to count. Naming the model
under [sim] mended that, but sign-off reserves [sim] for delay lines,
oscillators and own cells, not for a kit cell. Counters bound into the
kit's gate cells were refused by sign-off's design check, because a bench
may not reach inside the design, and the counting model reaches inside in
the same way, so the gate check stands beside sign-off and not in its
bench.

Every run of the check finds 160 stage, 16 entry, 16 configuration and
32 tied-high gates. The following table gives the number
of edges that each run checks.

=============  ======  =============  ===========  ========
Run            Cycles  Stages closed  Tile closed  All open
=============  ======  =============  ===========  ========
workload       1,542   283            87           0
partial        2,442   285            87           0
idle           2,439   2,180          1,984        0
bursts         1,039   484            228          0
adapt_full     1,708   304            108          0
adapt_partial  3,462   305            107          0
core_reset     8,772   3,848          280          0
cfg_reset      1,280   204            8            0
powerup        1,123   316            87           0
regs           5,214   2,325          957          561
mode_change    1,222   283            87           0
saturation     3,572   1,803          669          0
=============  ======  =============  ===========  ========

Of the 561 edges of regs with every gate expected open, 277 have no word
within the margins, in stretches of 7, 161 and 109 edges, so no run phase
was added. The stage gates are checked from E + 9 after each of the 29
core resets of core_reset and the second reset of powerup, while
adc_valid is low or ignored. The first reset of every run is not covered,
because the gating enable is unknown until the first reload.

3. Seen to fail
===============

Each survivor was planted alone in a scratch copy of the checkout, which
was never committed, and both ``make bench`` (sign-off's build of the
bench) and ``make check-gates`` were run there. The changes were these:

::

    s19:   sed -i "71s/{10{gates_open}}/{{5{gates_open}}, 1'b0, {4{gates_open}}}/" rtl/rxd_tile.sv
    s22:   sed -i '107s/\.test_enable (scan_en)/.test_enable (stage == 9 ? ~scan_en : scan_en)/' rtl/rxd_tile.sv
    s90:   sed -i "118s/gate_en_q <= gate_en_in;/gate_en_q <= 1'b0;/" rtl/rxd_tile.sv
    s111:  sed -i '69s/| gates_open;/| ~gates_open;/' rtl/rxd_tile.sv
    top17: sed -i "106s/entry_q   <= 1'b0;/entry_q   <= (ROW == 2);/" rtl/rxd_top_row.sv

The following table gives the results over the 12 runs.

==========  ================================================  ==============  =====================
Survivor    Change in the scratch copy                        make bench      make check-gates
==========  ================================================  ==============  =====================
19          stage 6 gate without gates_open                   12 pass         regs fails
22          test enable of stage gate 9 inverted              12 pass         12 fail
90          gate_en_q loads 0                                 12 pass         12 fail
111         entry gate enable with gates_open inverted        12 pass         12 fail
top 17      u_row_2.entry_q resets to 1                       12 pass         core_reset, powerup
==========  ================================================  ==============  =====================

Some of the new failures:

::

    regs:       MISMATCH cycle 1458 tile stage gates passed 144 edges, expected one from each of 160
    idle:       MISMATCH cycle 173 tile stage gates passed 16 edges, expected none
    idle:       MISMATCH cycle 455 tile entry gates passed 16 edges, expected none
    core_reset: MISMATCH cycle 671 tile stage gates passed 2 edges, expected none

The scratch copy of the top survivor keeps entry_q at 1 only while the
reset lasts, so the phantom word passes one stage gate of tiles 4 and 5
at each edge from E + 6 to E + 15, and the check sees it from E + 9. Sign-off's
own mutant 17 keeps entry_q at 1 in every cycle, and bursts catches it.

4. After
========

Sign-off's mutant check, whose bench judges the ports, still counts the
five as survivors, as in release run 7:

=========  ==============  =================================
Level      Mutants caught  Survivors
=========  ==============  =================================
rxd_tile   28/30, 18/20    19, 22, 90, 111
rxd_top    29/30, 20/20    17
=========  ==============  =================================

The gate check catches each of them in a scratch copy of the RTL, as the
table of section 3 gives. ``make check-gates`` on the unchanged RTL passes
all 12 runs, in 34 s with the build on 3 cores.

5. Not checked
==============

- The gate check runs on the RTL only, not on a netlist, and sign-off's
  mutant check does not run it.
- The top's own clock gates are not watched, so a fault that changes only
  the top's clocking still shows in power alone.
- The windows rest on the datasheet's edges and on four edges of margin.
  The reset release at E + 5 is read from section 6.1, which gives the
  same path for release as for assertion, not from a stated edge.
- The first reset of every run is not covered, because the gating enable
  is unknown until the first reload.

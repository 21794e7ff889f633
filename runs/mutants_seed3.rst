===============================================
Mutant draw 3: LMS steps, lookahead and reloads
===============================================

1. Run
======

Sign-off's mutant check was run with a third draw on both levels, from
commit add22d7, on the layout of release run 5:

::

    signoff run signoff/rxd_top.toml  --only mutants --seed 3 -j 3 --out DIR
    signoff run signoff/rxd_tile.toml --only mutants --seed 3 -j 3 --out DIR

Both passed their bars, the top at 27 of 30 and 15 of 20, the tile at 28
of 30 and 18 of 20. Three of the top's survivors change the function:

::

    survivor 1 (all): rtl/rxd_top_lms.sv:107: u_lms.acc_q[74] inverted in '{acc[23], acc} - {change[23], change}', in the logic of u_lms.adapted (Yosys's $sub, pin A, bit 2 of 24)
    survivor 5 (all): rtl/rxd_tile_ffe.sv:25: u_tile_15.g_position[3].u_ffe.lookahead[1] stuck at 0 in '-magnitude', in the logic of u_tile_15.g_position[3].u_ffe.tail_product_d (Yosys's $neg, pin A, bit 1 of 7)
    survivor 17 (all): rtl/rxd_top_lms.sv:95: bit 0 of 'value[7] ? (8'd0 - magnitude) : magnitude' stuck at 0 in 'magnitude = 7'd0 - upper[6:0];', in the logic of u_lms.taps_q (Yosys's $mux, pin A, bit 0 of 7)

2. Diagnosis
============

Survivor 1 inverts bit 2 of accumulator A_3 where an update subtracts.
Every adapting run used step sizes of 8 or more, so from a tap write each
accumulator stayed a multiple of 8, and an error of 4 never moved the tap
taken from bits 23 to 16. Survivor 5 needs a negative lookahead
coefficient in tile 15, position 3, and the runs set negative coefficients
only at positions j with j mod 7 = 3. Survivor 17, read in sign-off's
mutated netlist, clears bit 0 of a positive FFE_TAP[4] where the reload
after a core reset loads the taps in use, and no run reloaded an odd
positive tap 4.

3. Tests
========

Commit 5f10940 adds three phases at the ends of two runs, leaving every
earlier cycle unchanged. Bench run saturation writes every tap onto a
multiple of 2^16 and adapts one word at a time at step sizes of 2, 4 and
1, with the tap status registers read after each, and then holds S at
each limit with every lookahead coefficient at -127 and samples placed
so that the tail decides each symbol. Bench run core_reset ends with
reload rounds of taps at +85, -85, +42 and -42 in PAM4 and NRZ.

The generator replays each phase on copies of the model that carry one
fault of the class each, and stops unless every copy changes a symbol or
a status read. The following table gives the classes.

==================================================  ========  =======
Fault class                                         Variants  Shown
==================================================  ========  =======
Accumulator bit inverted at the update              288       276
Lookahead magnitude bit cleared, negative codes     448       448
Tap magnitude bit cleared, reload and epoch load    336       336
==================================================  ========  =======

The 12 left are bit 0 of each accumulator, which no run can show, since
every step is even and the tap is the same either way. The three drawn
mutants were planted by hand in a scratch copy of the RTL: each failed the
new vectors (saturation for survivors 1 and 5, core_reset for 17) and
passed the old ones. The other members of each class rest on the model
replay.

4. After
========

Sign-off's bench, gatesim and mutant checks were run again at the top
with --seed 3 from commit 5f10940:

::

    PASS  bench        15 of 15 items passed, 293 s
    PASS  gatesim      24 of 24 items passed, 367 s
    PASS  mutants      2 of 2 items passed, 1180 s

All 30 of the first draw are now caught, and 15 of 20 in control logic.
The five control survivors change only which registers are clocked, by
reasoning and not by proof: three gate enables with gating on or off
(u_tags stage 12, u_row_1's resolve gate, u_tile_0.gates_open), the load
of IIR queue slot 1 outside updates, which only falls before the word
that writes the slot, and u_lms.reset_stage_q held at 0, which the reload
hides at the ports. The project's four-state power-up check fails on the
last one, planted by hand in a scratch copy, with u_lms.acc_q and
u_lms.after_epoch_q unknown after the reset.

The tile's survivors in this draw are a stage gate's test enable stuck
at 1, the reset value of a configuration write flag, and the gating
controls gates_open and gate_en_q, each of which the reload or the gate
enables hide at the ports.

=============================================
Mutant draw 2: held IIR queue and tap writes
=============================================

1. Run
======

Sign-off's mutant check was run with a second draw on both levels, from
commit 79d9107, to probe the bench beyond the default draw:

::

    signoff run signoff/rxd_top.toml  --only mutants --seed 2 -j 8 --out DIR
    signoff run signoff/rxd_tile.toml --only mutants --seed 2 -j 7 --out DIR

Both passed their bars, the top at 27 of 30 and 17 of 20, the tile at 29
of 30 and 18 of 20. Two of the top's survivors change the function:

::

    survivor 4 (all): rtl/rxd_top_iir.sv:167: u_iir.g_queue[8].slot_q[2] inverted in 'slot_q <= state_next;' (Yosys's $mux, pin A)
    survivor 11 (all): rtl/rxd_top_lms.sv:84: bit 0 of a constant inverted in '8'd0 - magnitude', in the logic of u_lms.acc_next

The others (u_row_5.gating_q inverted, u_row_3.entry_q enable stuck at 1,
and the tiles' gates_open and gate_en_q stuck at 0, and in the tile's own
draw word_valid[4] stuck at 1) change only which registers are clocked
between words, so only power.

2. Diagnosis
============

Survivor 4 inverts the hold path of an IIR queue slot, which is used only
when gating is off and the slot is clocked without a load. Only bench run
regs turned gating off, and only under full-rate traffic, where slot 8
loads one edge before it is read and never holds. Survivor 11 is the tap
register write path of accumulator A_2, and no run wrote a negative value
to FFE_TAP[2].

3. Test, and the fault it found
===============================

Bench run regs gained a phase at its end: gating off, k = 1, FFE_TAP[2]
written -16 and every other tap negative zero, large lookahead
coefficients of alternating sign, and words spaced so that each queue
slot holds for an odd number of edges while one sample of each word sits
on a threshold for every bit of the state that moves its tail. The
generator checks that every bit of every slot reached a threshold.

Its first version failed on the RTL of commit 79d9107:

::

    fail run/test=regs: BENCH FAIL, after: MISMATCH cycle 2508 sym_data expected dd7f55ff57757fffff7dd7ffd77d5f75 actual 27c5ab71bccadc0301d62d0038f2e0ca

The phase writes its taps while the link is idle after word 16m. The
datasheet (sections 3.8 and 3.9) lets such a write replace the update of
word 16m, so epoch m + 1 must use the written taps, and the model does
so. The RTL's epoch shadow had already taken the update of word 16m and
kept it, so epoch m + 1 ran on the old taps. The same held for a write at
the edge of that update, where the shadow took the update and the
accumulator the write. The case is part of the interface description's
collision table (tap register write and an LMS update of that tap), and no
earlier run placed a write behind word 16m.

4. Fix
======

rxd_top_lms keeps a flag that is set while the last word updated is word
16m. A tap write at the update of word 16m, or later with no word updated
since, now loads the shadow with the written value as well as the
accumulator. The shadow's gate enable takes the write. The tile is
unchanged, so only rxd_top is rebuilt.

The following table gives the bench results.

==============================  ===============  ===============
Vectors of bench run regs       RTL of 79d9107   RTL with fix
==============================  ===============  ===============
Before the new phase            pass             pass
With the new phase              fail (regs)      pass, 12 of 12
==============================  ===============  ===============

The model was not changed, and make model-test passes (41 tests). A
version of the phase with its tap writes moved off word 16m, on the RTL of
79d9107, caught survivors 4 and 11: the seed 2 draw then gave 29 of 30 and
17 of 20, and the default draw 29 of 30 and 20 of 20.

5. Not checked
==============

A tap write that meets the update of word 16m at the same edge is not
placed by a directed phase. The draws of mutants after the fix and the
layout, timing and sign-off of rxd_top with the fix are in the next
release run.

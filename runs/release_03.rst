===================================================
Release run 3: the top with the epoch shadow fix
===================================================

1. Attempt 1, commit 7782ad0
============================

``make signoff`` was run in a fresh clone of commit 7782ad0, which changed
the epoch shadow of rxd_top's LMS unit (runs/mutants_seed2.rst), with an
empty build folder, an empty HOME and 15 cores. The tile was rebuilt from
the same RTL as before and passed its whole sign-off run at the release
bars with 27 checks, as in release run 2.

The top was laid out again from synthesis. The flow's own SS figures were
+35.7 ps at placement, -50.2 ps after global routing and its repair, +3.5
ps after the ECO stage and detailed routing, and +17.5 ps on the final
layout, with hold at FF +14.0 ps. Its whole sign-off run at the release
bars failed the electrical check on one pin:

::

    FAIL  electrical   11 of 13 items passed, 625 s
            fail slew/func/SS: 1 pins over; worst u_config.u_gate_slot.u_icg/SE 0.323 ns (at most 0.32)
            fail slew/shift/SS: 1 pins over; worst u_config.u_gate_slot.u_icg/SE 0.323 ns (at most 0.32)
    PASS  slack        36 of 36 items passed, 631 s

The pin is a clock gate's test enable on a branch of the scan enable
tree, which the ECO stage frees for one repair of slew and load and
otherwise holds. That repair met the limit on the stage's own estimate,
and the flow's final electrical reports were empty, but sign-off's
extraction after detailed routing put the branch 3 ps over. The run was
stopped after 21 checks of the top had passed (bench, gate simulation,
coverage, equivalence, crossings, placement, parasitics, slack, corners,
grid, power, rtl and lvs among them), before drc, mutants, faults and ir.

2. Attempt 2, commit fa42eea
============================

Commit fa42eea gave the ECO stage's repair of the scan enable tree a 5%
slew margin (flow/rxd_top/eco.tcl), so that the tree would be repaired to
0.304 ns on the estimate. ``make signoff`` in a fresh clone of fa42eea
passed the tile again (27 checks) and gave the top a final SS slack of
+17.4 ps in the flow, and the top's sign-off failed on the same pin with
the same figure:

::

    FAIL  electrical   11 of 13 items passed, 860 s
            fail slew/func/SS: 1 pins over; worst u_config.u_gate_slot.u_icg/SE 0.323 ns (at most 0.32)
    PASS  slack        36 of 36 items passed, 862 s

3. Diagnosis
============

The flow's own timing session on the final database and SS parasitics
gives 0.158 ns at that pin, so no margin on the flow's estimate reaches
it. The net, scan_en_tree_1_386, is driven by one BUFx4 and has 16 loads:
15 scan flops and a clock gate of u_config near y = 534 um, and the clock
gate u_config.u_gate_slot.u_icg at (91, 278), about 256 um away, with
42.8 fF of wire. The scan enable tree is built by location after the
first placement, and the clock gate stands far from the branch that it
was given. Sign-off's extraction of that long branch puts the far end
3 ps over the limit.

The margin was reverted (commit b18ee53), because the cause is the
branch. The miss stood in signoff/pending with its figure until the fix
of release run 4 (runs/release_04.rst), which builds the enable tree again
after the clock gates move.

4. Not checked
==============

Neither attempt reached the top's drc, mutants, faults and ir checks with
a recorded result, and neither wrote the hand-off or ran the project's own
checks, which make signoff runs only after both sign-off runs pass.

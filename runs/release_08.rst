=================================================
Release run 8: both levels signed off at 99d3380
=================================================

``make signoff`` was run in a fresh clone of commit 99d3380 with an empty
build folder and an empty HOME, on 15 cores, of which two DRC draws of the
top (runs/drc_draws_07.rst) took four. Since release run 7 (f576f71) the
commit adds the faulty netlist of DR-4 (runs/reset_checks_03.rst), the
gates.hex vectors and the clock gate check (runs/mutants_gating.rst), and
records. It changes no RTL, constraint or flow, and no input, output or
mask vector. The run took 2,818 s and ended with exit status 0.

::

    SIGNOFF PASS rxd_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS rxd_top: 31 passed; not applicable: frozen, antenna, rebuilt

Both final DEF files have the checksums that runs/release_07.rst gives,
so the layouts equal those of release run 7, and the DRC draws made on
that build folder hold for this one. Every FIGURE line of the own checks
and the figures line of sign-off at both levels equal those of release
run 7, and the same checks passed with the same item counts
(runs/excerpts/release_08_signoff.txt). The main figures are those of the
README's table.

Sign-off's bench is built without the clock gate check and judges the
ports, so its mutant check leaves the five survivors of runs/mutants_gating.rst
(tile 28 of 30 and 18 of 20, top 29 of 30 and 20 of 20), which the clock
gate check catches. The own checks passed: scan shift of 10 tile chains
and 184 top chains, the eight four-state power-up runs with 640 register
flops in the netlist view, gated flops 98.99%, SLVT share 8.73%,
utilization 61.13% (tile) and 66.36% (top), flat timing in both modes at
SS and FF, and power at 157.5 mW with idle and partial at 1.7% and 44.1%.

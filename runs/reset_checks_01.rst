===================================================
Reset checks: cut tap writes and closed clock gates
===================================================

1. Cause
========

Two weaknesses stood in the README after release run 5. No bench run
placed a tap write whose accumulator load at edge W + 21 meets a core
reset. A core reset lost at the clock gate of the DFE loop or of the LMS
accumulators (DR-4) was caught by no test, because the restart of the DFE
state and the reload hide it at every port, and the four-state power-up
simulation took a clock gate with an unknown enable as an edge, so the
registers behind it took their reset anyway.

2. Changes
==========

Bench run core_reset gained a last phase (commit 2381541). Seven core
resets at full load, with adaptation off, cut tap writes to FFE_TAP[3] and
DFE_TAP whose loads at W + 21 fall one edge before the datapath reset at
G + 5, at it, one edge after it, and after the release. After each reload
the tap and status registers are read and at least 16 words are checked,
and a last tap write after the final reload is read at W + 24. The
generator checks every placement against its emulator's log. The run grew
from 2,393 to 3,714 cycles, and the earlier cycles are unchanged.

The four-state power-up check (commit add22d7) now runs each view and
release order twice: with the kit's clock gate model, and with a model
that keeps a gate closed when its enable is unknown as it is latched. In
the RTL view it also requires 25 gated registers of rxd_top that have a
reset value (S, the DFE state, the accumulators, the word tags, the
working copies and the status registers) to be known once the reset has
acted and again before the first word.

3. Faults planted
=================

Each fault was planted in a scratch copy of the RTL and the run was made
again. The following table gives the outcome.

==============================================  ====================  ====================
Fault                                           Before                After
==============================================  ====================  ====================
Tap write delay line kept through core reset    core_reset passes     core_reset fails
Tap queue pointers kept through core reset      core_reset passes     core_reset fails
Whole tap queue kept through core reset         passes                passes
Tap write beats the reset into accumulators     passes                passes
Reload skips the accumulators                   core_reset fails      core_reset fails
Write event chain kept through core reset       passes                passes
DR-4 patch (S, DFE loop, accumulator gates)     power-up passes       closed RTL run fails
DR-4 at the DFE loop gate alone                 power-up passes       closed RTL run fails
DR-4 at the accumulator gate alone              power-up passes       closed RTL run fails
DR-4 at the gate of S alone                     power-up passes       closed RTL run fails
==============================================  ====================  ====================

With the DR-4 patch the closed RTL run reported:

::

    UNKNOWN cycle 9 register u_iir.state_q
    UNKNOWN cycle 9 register u_prefix.state_q
    UNKNOWN cycle 9 register u_lms.acc_q
    UNKNOWN cycle 9 register u_lms.after_epoch_q
    ERROR: 7 gated registers unknown
    RESET FAIL

The three tap faults that still pass load a stale value either while the
reset holds the accumulators at zero or with the value that the tap
register holds, and the reload then writes every accumulator from the tap
registers before the first word. Reads of the tap status registers
between the release and the reload are masked, because the documents
leave the reload's edge open. The port checks of the four-state run stayed
clean in every DR-4 trial, so only the register check shows it, and only
at RTL. No faulty netlist was simulated.

4. Runs on the design
=====================

On the design as it stands, the twelve bench runs pass in Verilator in
under 5 s together, and the eight four-state runs pass in 27 s. Sign-off's
function checks were run from commit add22d7 on the layout of release
run 5:

::

    signoff run signoff/rxd_top.toml  --only bench,gatesim,coverage,mutants,faults -j 3 --out DIR
    signoff run signoff/rxd_tile.toml --only bench,gatesim,coverage,mutants -j 3 --out DIR

Every check passed. The top's mutants stand at 29 of 30 and 20 of 20 with
the same survivor as before (u_row_2.entry_q held at 1 during reset), the
faults check caught all 12 design-review faults, and line and branch
coverage stayed at 100% and 98.97%. The bench's figures are unchanged
(words_per_cycle 1, latency_cycles 14). The tile stands at 28 of 30 and
18 of 20, and its survivors are the four gating controls listed in the
README.

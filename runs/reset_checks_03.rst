===================================================
Reset checks: a lost reset in the layout netlist
===================================================

1. Cause
========

The four-state power-up check had been seen to fail on DR-4 only in a
netlist synthesized from the faulty RTL (runs/reset_checks_02.rst). No
faulty netlist from the layout, with scan flops, repair buffers and the
clock tree, had been simulated, so it was not shown that the netlist view
finds the fault where the flops are scan flops with an inverted output and
the reset copy reaches the gate through a buffer chain.

2. Change
=========

scripts/fault_netlist.py writes a faulty copy of a layout netlist. For
each clock gate that it is given, it walks the cone of the gate's enable
back to registers, and ties every input pin that a chain of buffers and
inverters joins to the named reset register to the level that the
register gives out of reset. It stops with an error on an unknown gate, a
cell that is not a clock gate, a cone that holds no term of the register,
and a pin that is not found exactly once in the text. It was seen to fail
on a wrong register name for a gate and on a register given as a gate.
``make fault-netlist-dr4 CHECK_STAGE=6_final`` applies it to the three
gates of the design-review patch of DR-4 (IIR state, DFE loop and
accumulators). On the final top netlist of release run 7 it tied three
pins:

::

    u_iir.u_gate_state.u_icg: _24070_.B tied to 1 in place of net37168
    u_lms.u_gate_acc.u_icg: _24067_.B tied to 1 in place of net28057
    u_prefix.u_gate_loop.u_icg: _24170_.A tied to 0 in place of _09922_

The first two are inputs of the AND gates that combine the valid tag with
the inverted reset copy (the scan flops give QN), and the third is the OR
input behind the inverter on u_prefix.reset_q.

3. Runs
=======

The four netlist views were run on the build folder of release run 7 with
the faulty netlist:

::

    make check-reset-netlist-core-closed CHECK_STAGE=6_final TOP_NETLIST=build/checks/rxd_top/6_final_dr4.v

and the same for cfg_first and for the open reading. All four failed, in
1.6 to 2.2 s each, and the core_first closed run reported:

::

    UNKNOWN cycle 9 register u_iir.state_q, 16 of 16 bits
    UNKNOWN cycle 9 register u_prefix.state_q, 2 of 2 bits
    UNKNOWN cycle 9 register u_lms.acc_q, 276 of 276 bits
    UNKNOWN cycle 9 register u_lms.after_epoch_q, 1 of 1 bits
    gated registers after reset: 4 unknown
    datapath ready by cycle 200
    UNKNOWN cycle 206 register u_iir.state_q, 16 of 16 bits
    UNKNOWN cycle 206 register u_prefix.state_q, 2 of 2 bits
    UNKNOWN cycle 206 register u_regfile.status_state_q, 16 of 16 bits
    gated registers before the first word: 3 unknown
    ERROR: 7 gated registers unknown
    RESET FAIL

The accumulators are known again before the first word, because the reload
after the reset writes them from the tap registers, while S, the DFE state
and the status copy of S stay unknown. The figure
reset_unknowns_netlist_core_first_closed, which counts unknown outputs at
the ports, stayed 0, as the DR-4 entry of the README says. The same run on
the unchanged netlist passed.

4. Not checked
==============

The fault was planted in the netlist text, not by an edit of the routed
database, so the faulty netlist has no parasitics and was not timed. Only
the three gates of the design-review patch were planted.

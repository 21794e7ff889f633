=============================================
Reset checks: gated registers in the netlist
=============================================

1. Cause
========

The four-state power-up check required the 25 gated registers of rxd_top
that have a reset value to be known after the reset only in its RTL view.
The netlist view was judged at the ports, where a core reset lost at the
gate of the DFE loop or of the accumulators (DR-4) does not show, and no
faulty netlist had been simulated (runs/reset_checks_01.rst).

2. Change
=========

The registers are now listed once, in tb/reset/reset_registers.txt.
scripts/reset_registers.py writes the bench's register checks for each
view from that list: the RTL view checks each register by name, and the
netlist view checks the output of every flop of the top netlist whose
instance carries the register's name and a bit index. The generator fails
on a listed register that matches no flop, on an instance of that name
that is not a flop, on a netlist it can't read and on a missing file. It
was seen to fail on each, among them an absent register name
(u_lms.acc_next) added to the list.

On the final top netlist of release run 5 the generator finds 640 flops.
The following table gives the larger groups.

==========================  =====  ===========================
Register                    Flops  Note
==========================  =====  ===========================
u_lms.acc_q                 276    bit 0 of each of 12 removed
u_symbols.sym_data_q        128
u_regfile.status_ffe_q      80
u_capture.history_q         63
u_iir.state_q               16
u_regfile.status_state_q    16
u_regfile.status_dfe_q      16
other 18 registers          45
==========================  =====  ===========================

3. Runs
=======

``make check-reset CHECK_STAGE=6_final`` on the layouts of release run 5
passed all eight runs in 37 s, with no gated register unknown in any view.
The design-review patch of DR-4 (tests/faults/) was applied to a scratch
copy of the RTL, rxd_top was synthesized from it, and the netlist views
were run with that netlist and the tile's final netlist. Both closed runs
failed, and the core_first run reported:

::

    UNKNOWN cycle 9 register u_iir.state_q, 16 of 16 bits
    UNKNOWN cycle 9 register u_prefix.state_q, 2 of 2 bits
    UNKNOWN cycle 9 register u_lms.acc_q, 276 of 276 bits
    UNKNOWN cycle 9 register u_lms.after_epoch_q, 1 of 1 bits
    gated registers after reset: 4 unknown
    ERROR: 7 gated registers unknown
    RESET FAIL

The ports stayed clean in both runs. The open netlist runs fail on the
patch as well, because the kit's flop model keeps an unknown output on an
unknown clock edge. The unpatched RTL synthesized the same way passed all
four netlist runs, so the failure is the fault's.

4. Not checked
==============

No faulty layout netlist, with scan flops and the clock tree, was
simulated. A register whose bits were partly renamed or merged would be
checked only in the flops that keep its name, and the printed counts are
the only guard against that.

=======================================
Glitch power at full load with delays
=======================================

1. Cause
========

The power figures come from simulations without cell delays, which count
each net's settled value once a cycle and leave glitches out. The README
and the integration notes listed this as an open weakness.

2. Method
=========

``make check-glitch`` (checks/checks.mk, scripts/glitch.py,
scripts/write_sdf.tcl) writes an SDF file of the whole hierarchy at TT from
the final netlists and parasitics of both levels, with the 5% derates
taken off. It plays bench run workload twice on the final netlists, once
without delays as the power check does and once with the SDF annotated
on the kit's cell models, and records the activity over the power check's
window of 1,068 cycles. Both activities go through the same power
analysis. The check fails when a cell, path, wire or timing check of the
file is not applied, when a timing check fires, when either run reports a
mismatch or stops early, or when a file is missing. It was seen to fail on
an SDF with one tile cell renamed and on a missing parasitics file.

The simulator rejects a pulse that is shorter than the delay of the cell
or wire that it crosses, so only glitches that pass a cell at full swing
are counted, and the figure is a low estimate.

3. Results
==========

The check was run on the layouts of release run 6 (equal to release run 5)
and passed in 844 s. Every one of the 256,702 cells, 5,617,205 cell paths,
780,839 wires and 1,541,524 timing checks of the file was applied, no
timing check fired and the bench saw no mismatch. The following table
gives the toggles and the power at TT.

=======  ===========  ===========  =====  ==========  ==========  =====
Level    Toggles,     Toggles,     Ratio  Power,      Power,      Rise
         no delay     timed               no delay    timed
=======  ===========  ===========  =====  ==========  ==========  =====
tiles    77,756,243   95,672,236   1.230  130.97 mW   144.00 mW   9.9%
top      10,456,393   11,447,122   1.095  26.49 mW    27.51 mW    3.9%
total    88,212,636   107,119,358  1.214  157.46 mW   171.50 mW   8.9%
=======  ===========  ===========  =====  ==========  ==========  =====

Power rises less than the toggles, because the clock nets and the clock
pins of the flops do not glitch. In one tile, full-adder outputs give 41%
of the added toggles, inverters 18% and XOR and XNOR gates 11%, which
points at the FFE's adder trees. The 16 tiles lie between 1.225 and 1.236.

A 300-cycle window with the pulse rejection loosened in the SDF gave the
following rises for the tiles. Real circuits lie between the first and
the last row.

==============================================  ============  ==========
Pulse rejection                                 Toggle ratio  Power rise
==============================================  ============  ==========
Pulses shorter than the delay (the check)       1.231         10.0%
Pulses shorter than half the delay              1.472         20.3%
None                                            1.879         38.2%
==============================================  ============  ==========

The partial and idle runs were then timed the same way, with
``GLITCH_RUN=partial`` and ``GLITCH_RUN=idle`` on the same SDF file, and
passed in 625 s and 287 s. The following table gives the power at TT and
the ratios against full load.

=========  ==========  ==========  =====  ============  ============  =====
Run        Power,      Power,      Rise   Of full,      Of full,      Limit
           no delay    timed              no delay      timed
=========  ==========  ==========  =====  ============  ============  =====
workload   157.46 mW   171.50 mW   8.9%   100%          100%          n/a
partial    69.41 mW    75.56 mW    8.9%   44.1%         44.1%         55%
idle       2.64 mW     2.64 mW     0.0%   1.7%          1.5%          15%
=========  ==========  ==========  =====  ============  ============  =====

The tiles' toggle ratio at partial load is 1.222. In the idle run no net
toggled more often with delays than without.

4. Not checked
==============

Only TT was run with delays. The router leaves out of the SDF the arcs that start at an output pin (such as
the carry output feeding the sum inside a full adder), because a Verilog
specify path can't start there, and the cell model computes those outputs
from its inputs. The power analysis takes every counted toggle as a full
transition. The testbench drives the top's ports at ideal times.

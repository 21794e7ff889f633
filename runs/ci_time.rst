==========================================
CI run 1: make check from a clean clone
==========================================

1. Run
======

``make check`` was run once through ``.ci/run`` in a fresh clone of commit
47cd54f, with the files of this change laid over it before they were
committed: ``ci/check.mk`` and the equivalence check's script of the placed
tile (tools/), and the edits to
``Makefile``, ``flow/flow.mk``, ``tools/tools.mk``, ``flow/common/util.tcl``
and ``.ci/run``. HOME was an empty folder, CI was set, standard input was
closed, and ``.ci/run`` made ``build`` a link to a new folder under
/var/cache. The run was held to 8 cores (``CI_CORES=8``), so each
of the two lanes had 4. It passed in 743 s, or 12.4 minutes, within the goal
of 20 minutes.

2. Steps
========

The top's sign-off runs in one lane, and every other step runs in order in
the second lane, shortest first. The following table gives the time of each
step in this run.

============  ====  ======  ===================================================
Step          Lane  Time    Content
============  ====  ======  ===================================================
model         both  4 s     reference model tests (36)
tile-place    2     31 s    synthesis, floorplan and placement of rxd_tile
tile-equiv    2     19 s    placed tile netlist against the RTL, scan held off
top-place     2     84 s    tile views, synthesis and placement of rxd_top
floorplan     2     7 s     floorplan and scan check of both levels (15 and 19
                            items)
tile-early    2     125 s   early sign-off on the placed tile DEF
top-early     2     189 s   early sign-off on the placed top DEF
tile-signoff  2     160 s   lock, design, bench and mutants of rxd_tile
top-signoff   1     737 s   lock, design, bench and mutants of rxd_top
total               742 s   (.ci/run: 743 s)
============  ====  ======  ===================================================

The second lane took 619 s in all, so the top's sign-off set the total. Its
mutants ran from 44 s to 734 s of its 737 s. Both early runs and both
function runs ended in SIGNOFF PARTIAL, the best verdict of a partial run,
with every judged item passed. The equivalence check of the placed tile took
16 s.

3. Cores
========

On the 15 cores of the CI machine the top's sign-off gets 8 cores and the
second lane 7. The top's sign-off alone took 494 s at 8 cores, and the second
lane's steps took about 370 s at 8 cores one by one, so a CI run there is
estimated at about 8.5 minutes. This figure is an estimate and was not
measured as one run.

With the tile's clock tree and routing in the flow, the tile views come from
the routed tile, and the flow of both levels then took 113 s on 8 cores
instead of about 60 s. The second lane still ends before the first.

4. Checks seen to fail
======================

Each failure that the flow must stop on was made once in a scratch copy of
the project, with the result below.

=================================  =================================================  =========================================
Bad input                          Change                                             Result
=================================  =================================================  =========================================
Constraint that matches nothing    ``set_false_path -to [get_ports no_such_port]``    floorplan stage fails on the timer's
                                   added to the tile SDC                              "not found" warning
Unconstrained endpoint             output delays on every tile output but dsum_out    place stage fails: "constraints leave
                                                                                      endpoints open ... 4 unconstrained
                                                                                      endpoints"
Illegal placement                  one tile cell moved off its site after detailed    place stage fails in the placement check
                                   placement
Illegal macro                      one of the 16 tiles moved onto its neighbour, in   the placement check fails on the
                                   a session on the placed top                        overlaps and the tile's padding
Unconnected supply                 VDD of one cell disconnected after placement       place stage fails: "1 supply pins on no
                                                                                      net"
Unconnected supply                 VDD pin pattern of the tile grid misspelt          floorplan stage fails: "12727 supply pins
                                                                                      on no net"
Placed netlist differs from RTL    one XNOR2 of the placed netlist made an XOR2       equivalence check answers not equivalent,
                                                                                      exit 1
Model test fails                   a failing test case added                          ``check: 0 passed, 1 failed``, exit 2
=================================  =================================================  =========================================

The flow stopped on all four faults of the flow before this change. The check
of open endpoints now also prints the counts of its report.

5. Rebuilds by content
======================

Each stage of synthesis, floorplan, placement and views depends on a stamp
in ``build/stamps`` that holds the checksums of its inputs and is rewritten
only when one of them changes. The following table compares the behaviour
before and after this change.

=========================================  =======================  ==========================
Action                                     Before                   After
=========================================  =======================  ==========================
touch every RTL, SDC and flow file         every stage again        nothing (1 s of checksums)
one letter changed in a comment of         placement and all after  placement alone
``flow/rxd_tile/place.tcl``                it
one letter changed in a comment of         every stage of both      synthesis alone, since its
``rtl/rxd_tile_ffe.sv``                    levels                   netlist did not change
one letter changed in a comment of         views and the top        views alone, since they
``flow/rxd_tile/views.tcl``                                         did not change
=========================================  =======================  ==========================

The tile's placement writes the same database at 7 and 8 threads, so the
thread count of the second lane does not change the results.

6. Not checked
==============

- A failure in one lane stops the other only when its current step ends, so
  a failing run can still take as long as the top's sign-off.
- The placed top netlist is not proved against the RTL in CI. Only the tile,
  the main partition, is.
- The stamps do not hold the tool versions or the installed kit files, and
  the tile's clock tree, routing and final stages still go by file dates.
- Coverage was left out of CI until RTL freeze, and is in from run 3 on.

7. Run 2
========

``.ci/run`` was run again in a fresh clone of commit 39671eb, with an empty
HOME and ``CI_CORES=8``. The tile's views now come from its final database,
so the second lane also runs the tile's clock tree, routing and final
stages. It ended ``check: 9 passed, 0 failed`` in 851 s (14.2 minutes).

8. Run 3
========

With RTL freeze, sign-off's coverage check of the top's bench ends the
second lane. ``.ci/run`` was run in a fresh clone of commit cf3434a, with an
empty HOME, on all 15 cores (8 for the top's sign-off, 7 for the rest). It
ended ``check: 10 passed, 0 failed`` in 546 s (9.1 minutes).

The following table gives the time of each step in this run.

============  ====  ======
Step          Lane  Time
============  ====  ======
model         both  3 s
tile-place    2     19 s
tile-equiv    2     14 s
top-place     2     98 s
floorplan     2     5 s
tile-early    2     81 s
top-early     2     132 s
tile-signoff  2     113 s
coverage      2     79 s
top-signoff   1     447 s
total               545 s
============  ====  ======

The coverage check gave 100% of the RTL's lines and 98.95% of its branches
against 90% each.

9. Run 4
========

After the saturation run gained its new phase, ``.ci/run`` was run again in
a fresh clone of commit ea021fc, with an empty HOME, on all 15 cores. It
ended ``check: 10 passed, 0 failed`` in 666 s (11.1 minutes), the top's
sign-off lane taking 605 s.

10. Run 5
=========

With the hand-off target and the integration notes in, ``.ci/run`` was run
again in a fresh clone of commit 35a257c, with an empty HOME, on all 15
cores. It ended ``check: 10 passed, 0 failed`` in 527 s (8.8 minutes), the
top's sign-off lane (mutants included) taking 476 s.

11. Run 6
=========

With the further DRC draws recorded, ``.ci/run`` was run again in a fresh
clone of commit b5e8d42, with an empty HOME, on all 15 cores. It ended
``check: 10 passed, 0 failed`` in 483 s (8.1 minutes), the top's sign-off
lane taking 437 s.

12. Run 7
=========

With the design-review faults and the longer core_reset run in, ``.ci/run``
was run again in a fresh clone of commit a123d7e, with an empty HOME, on
all 15 cores. It ended ``check: 10 passed, 0 failed`` in 650 s (10.8
minutes), the top's sign-off lane (mutants included) taking 498 s. The
faults check is not part of CI and runs in the whole sign-off of rxd_top.

13. Run 8
=========

With the epoch shadow fix and the longer regs run in, ``.ci/run`` was run
again in a fresh clone of commit 7782ad0, with an empty HOME, on 15 cores
shared with a release run. It ended ``check: 10 passed, 0 failed`` in
695 s (11.6 minutes). The top's mutants stood at 29 of 30 and 20 of 20,
and its coverage at 100% of 692 lines and 98.97% of 195 branches.

14. Run 9
=========

With the open slew item listed in signoff/pending, ``.ci/run`` was run
again in a fresh clone of commit 2b57ed1, with an empty HOME, on 15 cores
shared with the second attempt of release run 3. It ended ``check: 10
passed, 0 failed`` in 666 s (11.1 minutes).

15. Run 10
==========

With the sweep of tap writes over word 16m and the tap status probe in
bench run regs, and the records of release run 5, ``.ci/run`` was run
again in a fresh clone of commit 1dbb244, with an empty HOME, on 15 cores
shared with four DRC draws of the top. It ended ``check: 10 passed, 0
failed`` in 506 s (8.4 minutes).

16. Run 11
==========

With the cut tap writes and the reload rounds in bench run core_reset,
and the boundary and lookahead phases in bench run saturation,
``.ci/run`` was run again in a
fresh clone of commit 87cafcd, with an empty HOME, on all 15 cores. It
ended ``check: 10 passed, 0 failed`` in 628 s (10.5 minutes), the top's
sign-off lane taking 524 s. The top's mutants stood at 29 of 30 and 20 of
20 in the default draw, with the same survivor (u_row_2.entry_q).

17. Run 12
==========

With the register check of the four-state power-up in the netlist view,
the glitch check and the records of release run 6, ``.ci/run`` was run
again in a fresh clone of commit 7d6806a, with an empty HOME, on 15 cores
shared with three DRC draws of the top. It ended ``check: 10 passed, 0
failed`` in 716 s (11.9 minutes), the top's sign-off lane taking 602 s.
The top's mutants stood at 29 of 30 and 20 of 20, with the same survivor
(u_row_2.entry_q).

18. Run 13
==========

With the clock gate check as a new step after the model's tests, the
faulty netlist of DR-4 and the records of release run 7, ``.ci/run`` was
run again in a fresh clone of commit 99d3380, with an empty HOME, on 15
cores shared with two DRC draws of the top. It ended ``check: 11 passed,
0 failed`` in 482 s (8.0 minutes), the top's sign-off lane taking 387 s
and the clock gate check 112 s, most of it the simulator's build.

19. Run 14
==========

With the gate expectations across a core reset and the further DRC
records, ``.ci/run`` was run again in a fresh clone of commit 5139ffd,
with an empty HOME, on 15 cores shared with four DRC draws of the top. It
ended ``check: 11 passed, 0 failed`` in 453 s (7.6 minutes).

20. Run 15
==========

On the release commit f9c392f, with the packed comparison points, the
timed power check and the sign-off figures recorded on the new layouts,
``.ci/run`` was run in a fresh clone with an empty HOME and
``CI_CORES=4``, on 15 cores shared with release run 1.0. It ended
``check: 11 passed, 0 failed`` in 1,159 s (19.3 minutes). The two lanes
had two cores each, so the time is no measure of a run on eight cores.

21. Run 16
==========

With the release records and documents, ``.ci/run`` was run in a fresh
clone of commit 5aa583e with an empty HOME on 15 cores, no other run
sharing them. It ended ``check: 11 passed, 0 failed`` in 840 s
(14.0 minutes).

22. Run 17
==========

On commit b03cf38, with the gates for seldom-changing registers, the ring
of the word hold, the SLVT recovery and the figures recorded on the new
layouts, ``.ci/run`` was run in a fresh clone with an empty HOME and
``CI_CORES=4``, on 15 cores shared with the first release run 1.1. It ended
``check: 11 passed, 0 failed`` in 1,411 s (23.5 minutes). Commit 5636395,
the release commit, differs from it only in the patch of fault DR-2, which
CI does not plant.

23. Run 18
==========

On commit 543b5f2, with the top's zones taking their units' logic, the
stop on every router marker and on global route overflow, and the top's
figures recorded on the new layouts, ``.ci/run`` was run in a fresh clone
with an empty HOME and ``CI_CORES=6``, on 15 cores shared with release
run 1.2. It ended ``check: 11 passed, 0 failed`` in 776 s (12.9 minutes),
of which the top's sign-off lane took 773 s.

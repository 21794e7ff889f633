# ============================================================================
# activity.mk : simulator command that records switching activity
# ============================================================================

ACTIVITY_SIMULATOR := poppy
ACTIVITY_TIMEOUT   ?= 1800

# The cell models come first among the sources, and their timescale of
# 1ns/10ps carries over to the files after them, so the simulator's tick is
# 10 ps and the window is given to it in ticks.
#
# The run is stopped by -timeout at the window's end, before the bench
# reaches its verdict, and the simulator then exits 1. The run passes when
# its status file shows no error and that stop.

# simulate_activity(sources, bench top, log, plusargs, SAIF file, scope, from ps, to ps)
define simulate_activity
rm -f $(3).status; \
/usr/bin/time -f "%e s wall, %M kB peak" -o $(3).time \
  timeout $(ACTIVITY_TIMEOUT) $(ACTIVITY_SIMULATOR) sim -nospecify --timescale 1ns/1ps \
  --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS) --top $(2) $(1) $(4) \
  --activity $(5) --activity-scope $(6) --activity-from $$(( $(7) / 10 )) \
  -timeout $$(( $(8) / 10 )) --status $(3).status --status-ended > $(3) 2>&1 < /dev/null; \
test "$$(tr '\n' ' ' < $(3).status 2>/dev/null)" = "stopped 0 timeout $$(( $(8) / 10 )) "
endef

# The timed run takes the routed delays from an SDF file on the cell models'
# specify paths and checks. Every module gets a tick of 1 ps, since most cell
# delays are 5 ps to 40 ps and a 10 ps tick would round them away. The
# window is therefore given in ps. Timing checks only report, and the
# interconnect rows that end at the scope's own ports are applied too, so
# that every row of the file can be required to apply.
#
# poppy rejects a pulse shorter than the delay of the cell path or wire that
# it crosses, as a PATHPULSEPERCENT of 100 would, so only glitches that a
# cell passes at full swing are counted.

# simulate_timed_activity(sources, bench top, log, plusargs, SAIF file, scope, from ps, to ps, SDF file, check report)
define simulate_timed_activity
rm -f $(3).status; \
/usr/bin/time -f "%e s wall, %M kB peak" -o $(3).time \
  timeout $(ACTIVITY_TIMEOUT) $(ACTIVITY_SIMULATOR) sim --timescale-override 1ns/1ps \
  -sdf_mtm typ -sdf $(6)=$(9) -sdf_port_wires -tchk_report $(10) \
  --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS) --top $(2) $(1) $(4) \
  --activity $(5) --activity-scope $(6) --activity-from $(7) \
  -timeout $(8) --status $(3).status --status-ended > $(3) 2>&1 < /dev/null; \
test "$$(tr '\n' ' ' < $(3).status 2>/dev/null)" = "stopped 0 timeout $(8) "
endef

# annotation_summary(log, summary): the run's SDF and timing check lines,
# in the terms of scripts/glitch.py
define annotation_summary
$(PYTHON) tools/annotation_summary.py --log $(1) --out $(2)
endef

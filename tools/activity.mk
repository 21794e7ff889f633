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

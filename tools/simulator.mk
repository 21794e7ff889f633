# ============================================================================
# simulator.mk : four-state simulator command of the checks
# ============================================================================

SIMULATOR := poppy

# simulate(sources, bench top, log, plusargs)
# Four states from unknown registers, with the cells' timing checks off so
# that a netlist runs on the kit's zero-delay models. The wall time goes to
# the log's .time file. Exit 1 means an $error or a failed assertion.
define simulate
/usr/bin/time -f "%e s wall, %M kB peak" -o $(3).time \
  $(SIMULATOR) sim -nospecify --timescale 1ns/1ps --threads $(CHECK_THREADS) \
  --build-threads $(CHECK_THREADS) --top $(2) $(1) $(4) > $(3) 2>&1
endef

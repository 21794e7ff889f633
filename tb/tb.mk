# ============================================================================
# tb.mk : top-level testbench build and runs
# ============================================================================

BENCH_DESIGN ?= designs/rxd_top.json
BENCH_DIR    ?= build/bench
BENCH_JOBS   ?= 4
BENCH_PERIOD ?= 1.0
BENCH_ARGS   ?=

# sources, top and runs as the design description lists them
BENCH_QUERY = python3 -c 'import glob, json, sys; \
  design = json.load(open(sys.argv[1])); bench = design["bench"]; \
  answer = {"files": [name for pattern in design["files"] + bench["files"] for name in sorted(glob.glob(pattern))], \
            "top": [bench["top"]], \
            "runs": [entry.split("=", 1)[1] for entry in bench["plusargs"]]}; \
  print(" ".join(answer[sys.argv[2]]))' $(BENCH_DESIGN)

BENCH_SOURCES := $(shell $(BENCH_QUERY) files)
BENCH_TOP     := $(shell $(BENCH_QUERY) top)
BENCH_RUNS    := $(shell $(BENCH_QUERY) runs)
BENCH_PROGRAM  = $(BENCH_DIR)/obj/$(BENCH_TOP)

# ============================================================================
# Build
# ============================================================================

# Registers start at zero, as in sign-off; BENCH_ARGS=+verilator+rand+reset+2
# gives a random start instead.
$(BENCH_PROGRAM): $(BENCH_SOURCES) $(BENCH_DESIGN)
	@mkdir -p $(BENCH_DIR)
	verilator --binary --timing --timescale 1ns/1ps \
	  --x-initial unique --x-assign unique \
	  -Wno-fatal -Wno-ZERODLY -j $(BENCH_JOBS) \
	  --top-module $(BENCH_TOP) --Mdir $(BENCH_DIR)/obj -o $(BENCH_TOP) \
	  $(BENCH_SOURCES) > $(BENCH_DIR)/build.log 2>&1 \
	  || { tail -n 20 $(BENCH_DIR)/build.log; exit 1; }

# ============================================================================
# Runs
# ============================================================================

# A run passes when the program ends cleanly, no line says BENCH FAIL and
# the last line of the bench's own is BENCH PASS.
# bench_run(run, program, folder)
bench_run = ( $(2) +test=$(1) +period_ns=$(BENCH_PERIOD) $(BENCH_ARGS) \
                > $(3)/$(1).log 2>&1 \
              && ! grep -q -e 'BENCH FAIL' -e '^%Error' -e '^%Fatal' $(3)/$(1).log \
              && test "$$(grep -v -e '^- ' -e '^FIGURE ' -e '^ *$$' $(3)/$(1).log | tail -n 1)" = "BENCH PASS" )

.PHONY: bench bench-one

bench: $(BENCH_PROGRAM)
	@passed=0; failed=0; \
	for run in $(BENCH_RUNS); do \
	  if $(call bench_run,$$run,$(BENCH_PROGRAM),$(BENCH_DIR)); then \
	    passed=$$((passed + 1)); echo "PASS $$run"; \
	  else \
	    failed=$$((failed + 1)); echo "FAIL $$run (see $(BENCH_DIR)/$$run.log)"; \
	  fi; \
	  grep '^FIGURE' $(BENCH_DIR)/$$run.log | sed 's/^/  /'; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

bench-one: $(BENCH_PROGRAM)
	@test -n "$(RUN)" || { echo "give RUN=name, one of: $(BENCH_RUNS)"; exit 1; }
	@if $(call bench_run,$(RUN),$(BENCH_PROGRAM),$(BENCH_DIR)); then \
	  echo "PASS $(RUN)"; grep '^FIGURE' $(BENCH_DIR)/$(RUN).log | sed 's/^/  /'; \
	else \
	  echo "FAIL $(RUN)"; grep -v '^- ' $(BENCH_DIR)/$(RUN).log | tail -n 30; exit 1; \
	fi

# ============================================================================
# Clock gate check
# ============================================================================

# The same runs, built with GATE_CHECK and a clock gate model that counts
# the edges of the tiles' gates, are also checked against each run's
# gates.hex. Sign-off's bench judges the ports only, so this check stands
# beside it. The package of counts comes ahead of the model and the bench.
GATES_DIR     ?= build/bench_gates
GATES_SOURCES := $(filter-out tb/cells/icg_model.sv tb/rxd_tb.sv,$(BENCH_SOURCES)) \
                 tb/cells/gate_activity.sv tb/cells/icg_count_model.sv tb/rxd_tb.sv
GATES_PROGRAM  = $(GATES_DIR)/obj/$(BENCH_TOP)

$(GATES_PROGRAM): $(GATES_SOURCES) $(BENCH_DESIGN)
	@mkdir -p $(GATES_DIR)
	verilator --binary --timing --timescale 1ns/1ps \
	  --x-initial unique --x-assign unique -DGATE_CHECK \
	  -Wno-fatal -Wno-ZERODLY -j $(BENCH_JOBS) \
	  --top-module $(BENCH_TOP) --Mdir $(GATES_DIR)/obj -o $(BENCH_TOP) \
	  $(GATES_SOURCES) > $(GATES_DIR)/build.log 2>&1 \
	  || { tail -n 20 $(GATES_DIR)/build.log; exit 1; }

.PHONY: check-gates

check-gates: $(GATES_PROGRAM)
	@passed=0; failed=0; \
	for run in $(BENCH_RUNS); do \
	  if $(call bench_run,$$run,$(GATES_PROGRAM),$(GATES_DIR)); then \
	    passed=$$((passed + 1)); echo "PASS $$run"; \
	  else \
	    failed=$$((failed + 1)); echo "FAIL $$run (see $(GATES_DIR)/$$run.log)"; \
	    grep -e '^MISMATCH' -e '^ERROR' $(GATES_DIR)/$$run.log | head -n 3 | sed 's/^/  /'; \
	  fi; \
	done; \
	echo "gate check: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# ============================================================================
# lockstep.mk : rxd_tile against release 1.0 in lockstep
# ============================================================================

LOCKSTEP_DIR      ?= build/lockstep
LOCKSTEP_RELEASE  ?= $(RTL_RELEASE)
LOCKSTEP_NEW_TILE ?= rtl/rxd_tile.sv
LOCKSTEP_SEEDS    ?= 1 2 3 4
LOCKSTEP_CYCLES   ?= 10000
LOCKSTEP_JOBS     ?= 4
LOCKSTEP_ARGS     ?=

LOCKSTEP_TOP     := rxd_tile_lockstep_tb
LOCKSTEP_PROGRAM := $(LOCKSTEP_DIR)/obj/$(LOCKSTEP_TOP)
LOCKSTEP_SHARED  := rtl/rxd_pkg.sv rtl/rxd_clock_gate.sv
LOCKSTEP_MODULES := rxd_tile rxd_tile_ffe rxd_tile_slicer rxd_tile_resolve
LOCKSTEP_OLD_RTL := $(patsubst %,$(LOCKSTEP_DIR)/old/%_old.sv,$(LOCKSTEP_MODULES))
LOCKSTEP_NEW_RTL := $(LOCKSTEP_NEW_TILE) rtl/rxd_tile_ffe.sv rtl/rxd_tile_slicer.sv rtl/rxd_tile_resolve.sv
LOCKSTEP_SOURCES := $(LOCKSTEP_SHARED) tb/cells/icg_model.sv $(LOCKSTEP_NEW_RTL) $(LOCKSTEP_OLD_RTL) \
                    tb/lockstep/$(LOCKSTEP_TOP).sv

.PHONY: check-lockstep FORCE

FORCE:

# ============================================================================
# Release sources
# ============================================================================

# Each release module takes the suffix _old, so that both tiles build into
# one program. The files are written again only when their text changes.
LOCKSTEP_RENAME := s/\b($(subst $() ,|,$(strip $(LOCKSTEP_MODULES))))\b/\1_old/g

$(LOCKSTEP_OLD_RTL): FORCE
	@mkdir -p $(@D)
	@git show $(LOCKSTEP_RELEASE):rtl/$(patsubst %_old.sv,%.sv,$(@F)) > $@.release
	@sed -E '$(LOCKSTEP_RENAME)' $@.release > $@.new
	@rm -f $@.release
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi

# The source list is kept as a file, so that another LOCKSTEP_NEW_TILE
# builds the program again.
$(LOCKSTEP_DIR)/sources.txt: FORCE
	@mkdir -p $(@D)
	@echo $(LOCKSTEP_SOURCES) > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi

# ============================================================================
# Build
# ============================================================================

# Both tiles share the package and the clock gate wrapper, which must still
# be those of the release.
$(LOCKSTEP_PROGRAM): $(LOCKSTEP_SOURCES) $(LOCKSTEP_DIR)/sources.txt
	@git diff --quiet $(LOCKSTEP_RELEASE) -- $(LOCKSTEP_SHARED) \
	  || { echo "$(LOCKSTEP_SHARED) changed since $(LOCKSTEP_RELEASE); the release tile needs its own copies"; exit 1; }
	verilator --binary --timing --timescale 1ns/1ps \
	  --x-initial unique --x-assign unique \
	  -Wno-fatal -Wno-ZERODLY -j $(LOCKSTEP_JOBS) \
	  --top-module $(LOCKSTEP_TOP) --Mdir $(LOCKSTEP_DIR)/obj -o $(LOCKSTEP_TOP) \
	  $(LOCKSTEP_SOURCES) > $(LOCKSTEP_DIR)/build.log 2>&1 \
	  || { tail -n 20 $(LOCKSTEP_DIR)/build.log; exit 1; }

# ============================================================================
# Runs
# ============================================================================

# A seed passes when the program ends cleanly and the bench's last line is
# LOCKSTEP PASS.
check-lockstep: $(LOCKSTEP_PROGRAM)
	@passed=0; failed=0; \
	for seed in $(LOCKSTEP_SEEDS); do \
	  log=$(LOCKSTEP_DIR)/seed_$$seed.log; \
	  if $(LOCKSTEP_PROGRAM) +seed=$$seed +cycles=$(LOCKSTEP_CYCLES) $(LOCKSTEP_ARGS) > $$log 2>&1 \
	     && ! grep -q -e '^%Error' -e '^%Fatal' -e 'LOCKSTEP FAIL' $$log \
	     && test "$$(grep -v -e '^- ' -e '^ *$$' $$log | tail -n 1)" = "LOCKSTEP PASS"; then \
	    passed=$$((passed + 1)); echo "PASS seed $$seed"; \
	  else \
	    failed=$$((failed + 1)); echo "FAIL seed $$seed (see $$log)"; \
	    grep '^MISMATCH' $$log | head -n 5 | sed 's/^/  /'; \
	  fi; \
	  grep -e '^seed ' -e '^mismatches ' $$log | sed 's/^/  /'; \
	done; \
	echo "lockstep against $(LOCKSTEP_RELEASE): $$passed passed, $$failed failed"; \
	test $$failed -eq 0

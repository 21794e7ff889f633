# ============================================================================
# check.mk : continuous integration checks and content stamps
# ============================================================================

.PHONY: check ci-steps ci-model ci-gates ci-tile-place ci-tile-equiv ci-top-place ci-floorplan \
        ci-tile-early ci-top-early ci-tile-signoff ci-top-signoff ci-coverage equiv-tile-place FORCE

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------

# A stamp holds the checksums of one stage's inputs and the settings that the
# stage takes from make. It is rewritten only when these change, so that new
# dates alone (a fresh checkout, a touched file) redo no stage.
$(STAMPS)/%.md5: FORCE
	@mkdir -p $(@D)
	@{ md5sum $(sort $(filter-out FORCE,$^)) && echo '$(STAMP_SETTINGS)'; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "new inputs: $*"; fi

FORCE:

# ----------------------------------------------------------------------------
# Equivalence of the placed tile
# ----------------------------------------------------------------------------

# The netlist is written from the placed database. Scan is held off, and the
# compared copy loses the scan outputs, which the layout stitched.
PLACED_NETLIST := $(TILE_DIR)/3_place.v
PLACED_WRITE   := NETLIST_DB=$(TILE_DIR)/3_place.odb NETLIST_OUT=$(PLACED_NETLIST)
PLACED_HELD    := scan_en=0 test_mode=0

equiv-tile-place: $(TILE_DIR)/3_place.odb $(TILE_LAYOUT_LIBS)
	$(call run_layout,scripts/write_netlist.tcl,$(TILE_DIR)/logs/3_place_netlist,$(PLACED_WRITE))
	$(call prove_placed,rxd_tile,$(TILE_DIR),$(PLACED_NETLIST),core_clk,$(PLACED_HELD),scan_out,$(TILE_RTL),$(TILE_LAYOUT_LIBS))

# ----------------------------------------------------------------------------
# Cores
# ----------------------------------------------------------------------------

# The top's mutants take longest, so its sign-off runs in a lane of its own
# beside all other steps, and the cores are split between the two lanes.
CI_CORES      ?= 15
CI_LONG_CORES  = $(shell cores=$$(( ($(CI_CORES) + 1) / 2 )); echo $$(( cores > 8 ? 8 : cores )))
CI_FLOW_CORES  = $(shell cores=$$(( $(CI_CORES) - $(CI_LONG_CORES) )); echo $$(( cores < 1 ? 1 : cores )))
CI_SYNTH_CORES = $(shell cores=$(CI_FLOW_CORES); echo $$(( cores > 4 ? 4 : cores )))

CI_DIR      := $(BUILD)/ci
CI_OUT      := $(BUILD)/signoff_ci
CI_FUNCTION := lock,design,bench,mutants
CI_MAKE      = $(MAKE) --no-print-directory PNR_THREADS=$(CI_FLOW_CORES) THREADS=$(CI_SYNTH_CORES)

# ----------------------------------------------------------------------------
# Steps
# ----------------------------------------------------------------------------

# signoff_run(level, cores, folder suffix, words)
signoff_run = signoff run signoff/$(1).toml -j $(2) --out $(CI_OUT)/$(1)$(3) $(4)

# ci_step(name, command) runs one step and records its time.
define ci_step
@echo "---- $(1)"
@start=$$(date +%s); $(2) || { echo "$(1) $$(( $$(date +%s) - start ))" >> $(CI_DIR)/failed.txt; \
  echo "FAIL $(1)"; exit 1; }; \
  echo "$(1) $$(( $$(date +%s) - start ))" >> $(CI_DIR)/passed.txt
endef

check:
	@rm -rf $(CI_DIR) && mkdir -p $(CI_DIR) && touch $(CI_DIR)/passed.txt $(CI_DIR)/failed.txt
	@echo "check on $(CI_CORES) cores: $(CI_LONG_CORES) for the top's sign-off, $(CI_FLOW_CORES) for the rest"
	@start=$$(date +%s); $(MAKE) --no-print-directory -j 2 ci-steps; status=$$?; \
	  awk '{ printf "%-14s %6d s\n", $$1, $$2 }' $(CI_DIR)/passed.txt; \
	  awk '{ printf "%-14s %6d s, failed\n", $$1, $$2 }' $(CI_DIR)/failed.txt; \
	  printf "%-14s %6d s\n" total $$(( $$(date +%s) - start )); \
	  echo "check: $$(wc -l < $(CI_DIR)/passed.txt) passed, $$(wc -l < $(CI_DIR)/failed.txt) failed"; \
	  exit $$status

# Short steps come first, so that a broken flow shows within two minutes.
# Each step waits for the one before it in its lane, which keeps make -j 2
# to one step of each lane at a time.
ci-steps: ci-coverage ci-top-signoff

ci-model:
	$(call ci_step,model,$(CI_MAKE) model-test)

ci-gates: ci-model
	$(call ci_step,gates,$(CI_MAKE) check-gates BENCH_JOBS=$(CI_FLOW_CORES))

ci-tile-place: ci-gates
	$(call ci_step,tile-place,$(CI_MAKE) tile-place)

ci-tile-equiv: ci-tile-place
	$(call ci_step,tile-equiv,$(CI_MAKE) equiv-tile-place)

ci-top-place: ci-tile-equiv
	$(call ci_step,top-place,$(CI_MAKE) tile-views top-place)

ci-floorplan: ci-top-place
	$(call ci_step,floorplan,$(CI_MAKE) check-floorplan)

ci-tile-early: ci-floorplan
	$(call ci_step,tile-early,$(call signoff_run,rxd_tile,$(CI_FLOW_CORES),.early,--early $(TILE_DIR)/3_place.def))

ci-top-early: ci-tile-early
	$(call ci_step,top-early,$(call signoff_run,rxd_top,$(CI_FLOW_CORES),.early,--early $(TOP_DIR)/3_place.def))

ci-tile-signoff: ci-top-early
	$(call ci_step,tile-signoff,$(call signoff_run,rxd_tile,$(CI_FLOW_CORES),,--only $(CI_FUNCTION)))

# The top's bench reaches every RTL file, so one coverage run of rxd_top
# serves both levels. It ends the lane of the other steps, which finishes
# well before the top's sign-off.
ci-coverage: ci-tile-signoff
	$(call ci_step,coverage,$(call signoff_run,rxd_top,$(CI_FLOW_CORES),.coverage,--only coverage))

ci-top-signoff: ci-model
	$(call ci_step,top-signoff,$(call signoff_run,rxd_top,$(CI_LONG_CORES),,--only $(CI_FUNCTION)))

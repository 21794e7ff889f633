# ============================================================================
# handoff.mk : hand-off views of both levels
# ============================================================================

.PHONY: handoff

HANDOFF_DIR := $(BUILD)/handoff
POWER_RUNS  := workload partial idle

# Views, netlists and parasitics of the final layouts, and the power report
# with its activity. The power report is the timed one of check-power-timed,
# with the zero-delay report of check-power beside it in power/zero_delay/;
# make signoff runs both, and nothing is simulated again here.
HANDOFF_FILES := \
  rxd_top.gds rxd_tile.gds \
  rxd_top.lef rxd_tile.lef \
  $(foreach corner,ss tt ff,rxd_top_$(corner).lib rxd_tile_$(corner).lib) \
  rxd_top.v rxd_tile.v \
  rxd_top.spef rxd_tile.spef \
  $(foreach level,rxd_top rxd_tile,$(foreach mode,func shift,$(level)_$(mode).sdc))

handoff: $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_FILES)) $(HANDOFF_DIR)/power/power.txt
	@commit=$$(git rev-parse --short HEAD) && { git diff --quiet HEAD || commit="$$commit, with local changes"; } && \
	cd $(HANDOFF_DIR) && { \
	  echo "# rxd_top hand-off, commit $$commit"; \
	  echo "# bytes, MD5, file"; \
	  find . -type f ! -name MANIFEST.txt | sort | while read file; do \
	    printf "%12d  %s  %s\n" $$(stat -c %s $$file) $$(md5sum < $$file | cut -c1-32) $${file#./}; \
	  done; } > MANIFEST.txt
	@cat $(HANDOFF_DIR)/MANIFEST.txt

# ----------------------------------------------------------------------------
# Layout and views
# ----------------------------------------------------------------------------

$(HANDOFF_DIR)/%.gds: $(BUILD)/%/6_final.gds
	@mkdir -p $(@D) && cp $< $@

$(HANDOFF_DIR)/%.v: $(BUILD)/%/6_final.odb
	@mkdir -p $(@D) && cp $(BUILD)/$*/6_final.v $@

$(HANDOFF_DIR)/%.spef: $(BUILD)/%/6_final.odb
	@mkdir -p $(@D) && cp $(BUILD)/$*/6_final.spef $@

$(HANDOFF_DIR)/rxd_tile.lef: $(TILE_VIEWS)/rxd_tile.lef
	@mkdir -p $(@D) && cp $< $@

$(HANDOFF_DIR)/rxd_tile_%.lib: $(TILE_VIEWS)/rxd_tile_%.lib
	@mkdir -p $(@D) && cp $< $@

$(HANDOFF_DIR)/rxd_top.lef: $(TOP_VIEWS_DIR)/rxd_top.lef
	@mkdir -p $(@D) && cp $< $@

$(HANDOFF_DIR)/rxd_top_%.lib: $(TOP_VIEWS_DIR)/rxd_top_%.lib
	@mkdir -p $(@D) && cp $< $@

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# Each level and mode is written in a session of its own, with the port
# budgets resolved on the final layout at SS.
$(HANDOFF_DIR)/rxd_tile_%.sdc: $(TILE_BUILD)/6_final.odb constraints/rxd_tile_%.sdc \
    flow/common/write_sdc.tcl
	$(call run_layout,flow/common/write_sdc.tcl,$(BUILD)/logs/handoff_rxd_tile_$*, \
	  SDC_LEVEL=rxd_tile SDC_MODE=$* SDC_OUT=$@)

$(HANDOFF_DIR)/rxd_top_%.sdc: $(TOP_BUILD)/6_final.odb constraints/rxd_top_%.sdc \
    $(TILE_LIBS_V) flow/common/write_sdc.tcl
	$(call run_layout,flow/common/write_sdc.tcl,$(BUILD)/logs/handoff_rxd_top_$*, \
	  SDC_LEVEL=rxd_top SDC_MODE=$* SDC_OUT=$@)

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

# The activity of each run is the one that the power analysis annotated.
$(HANDOFF_DIR)/power/power.txt: $(TIMED_DIR)/power.txt $(POWER_DIR)/power.txt
	@rm -rf $(@D) && mkdir -p $(@D)/zero_delay
	@for pair in $(TIMED_DIR):$(@D) $(POWER_DIR):$(@D)/zero_delay; do \
	  from=$${pair%%:*}; to=$${pair#*:}; \
	  for run in $(POWER_RUNS); do \
	    test -s $$from/power_$$run.rpt && test -s $$from/$${run}_pins.saif \
	      || { echo "handoff: no power report or activity of the $$run run in $$from"; exit 1; }; \
	    cp $$from/power_$$run.rpt $$to/; \
	    gzip -n -c $$from/$${run}_pins.saif > $$to/$$run.saif.gz; \
	  done; \
	  cp $$from/windows.txt $$from/power.txt $$to/; \
	done

$(TIMED_DIR)/power.txt:
	@echo "handoff: $@ is missing; make check-power-timed writes it"; exit 1

$(POWER_DIR)/power.txt:
	@echo "handoff: $@ is missing; make check-power writes it"; exit 1

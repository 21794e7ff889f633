# ============================================================================
# checks.mk : project checks beside sign-off
# ============================================================================

include tools/simulator.mk
include tools/activity.mk

CHECK_DIR     := build/checks
CHECK_STAGE   ?= 3_place
CHECK_THREADS := 4
PYTHON        ?= python3
KIT_MODELS    := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
TILE_LEF      := build/rxd_tile/views/rxd_tile.lef

.PHONY: checks check-scan check-scan-tile check-scan-top check-reset \
        check-reset-open check-reset-closed \
        check-reset-rtl-core-open check-reset-rtl-cfg-open \
        check-reset-netlist-core-open check-reset-netlist-cfg-open \
        check-reset-rtl-core-closed check-reset-rtl-cfg-closed \
        check-reset-netlist-core-closed check-reset-netlist-cfg-closed \
        check-gating check-slvt check-utilization check-flat-timing check-power \
        check-power-timed check-glitch fault-netlist-dr4 power-breakdown

checks: check-scan check-reset check-gating check-slvt check-utilization

# Each simulation takes CHECK_THREADS threads, so the runs go one at a time.
.NOTPARALLEL: checks check-scan check-reset check-reset-open check-reset-closed

# ----------------------------------------------------------------------------
# Limits
# ----------------------------------------------------------------------------

GATED_MIN_PCT         := 95
SLVT_MAX_PCT          := 32
UTILIZATION_MAX       := 0.70
SKEW_MAX_PS           := 100
CORE_INSERTION_MAX_PS := 595
CFG_INSERTION_MAX_PS  := 714
IDLE_MAX_PCT          := 15
PARTIAL_MAX_PCT       := 55

# ----------------------------------------------------------------------------
# Netlists and cell models
# ----------------------------------------------------------------------------

TILE_NETLIST ?= $(CHECK_DIR)/rxd_tile/$(CHECK_STAGE).v
TOP_NETLIST  ?= $(CHECK_DIR)/rxd_top/$(CHECK_STAGE).v
CELL_MODELS  := $(CHECK_DIR)/cells/cells.f

# The netlist is written again on every call and its database is not named
# as a prerequisite, so that a check never starts the layout of a level.
$(CHECK_DIR)/%/$(CHECK_STAGE).v: FORCE
	@mkdir -p $(@D)
	@NETLIST_DB=build/$*/$(CHECK_STAGE).odb NETLIST_OUT=$@ $(PNR) -threads 1 -no_init -exit \
	  -log $(@D)/write_netlist.log scripts/write_netlist.tcl > /dev/null \
	  || { tail -n 5 $(@D)/write_netlist.log; rm -f $@; exit 1; }

FORCE:

# The kit models only its RVT cells, fillers and taps among them. LVT and
# SLVT cells have the same function, so run-time copies take their names,
# less the primitives that the RVT files already define.
$(CELL_MODELS): checks/checks.mk
	@mkdir -p $(@D)
	@test -f $(KIT_MODELS)/empty.v || { echo "no cell models in $(KIT_MODELS)"; exit 1; }
	@rm -f $(@D)/*.v
	@for file in $(KIT_MODELS)/asap7sc7p5t_*.v $(KIT_MODELS)/empty.v; do \
	  for flavour in L SL; do \
	    sed -e '/^primitive/,/^endprimitive/d' -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavour/g" \
	      $$file > $(@D)/$$(basename $$file .v)_$$flavour.v || exit 1; \
	  done; \
	done
	@ls $(KIT_MODELS)/asap7sc7p5t_*.v $(KIT_MODELS)/empty.v $(@D)/*_L.v $(@D)/*_SL.v > $@

# passed(log, word): the last verdict line of a bench log is WORD PASS
passed = test "$$(grep -E '^$(2) (PASS|FAIL)$$' $(1) | tail -n 1)" = "$(2) PASS"

# ----------------------------------------------------------------------------
# Scan shift through every chain
# ----------------------------------------------------------------------------

SCAN_DIR   := $(CHECK_DIR)/scan
SCAN_BENCH := $(PACKAGE) tb/scan/scan_player.sv

# scan_check(level, bench top, netlists, tracing arguments)
define scan_check
@mkdir -p $(SCAN_DIR)
@$(PYTHON) scripts/scan_chains.py $(4) --out $(SCAN_DIR)/$(1)_chains.hex; traced=$$?; \
$(call simulate,-f $(CELL_MODELS) $(3) $(SCAN_BENCH) tb/scan/$(2).sv,$(2),$(SCAN_DIR)/$(1).log,+chains=$(SCAN_DIR)/$(1)_chains.hex); \
simulated=$$?; \
grep -v -e '^ *Time:' $(SCAN_DIR)/$(1).log | head -n 20; \
echo "$(1) shift: $$(tail -n 1 $(SCAN_DIR)/$(1).log.time)"; \
test $$traced -eq 0 && test $$simulated -eq 0 && $(call passed,$(SCAN_DIR)/$(1).log,SCAN)
endef

check-scan: check-scan-tile check-scan-top

check-scan-tile: $(TILE_NETLIST) $(CELL_MODELS)
	$(call scan_check,rxd_tile,rxd_tile_scan_tb,$(TILE_NETLIST),\
	  --netlist $(TILE_NETLIST) --report build/rxd_tile/reports/scan_chains.txt)

# The top's tile chains run through the tile netlist, so the top's shift
# needs both netlists.
check-scan-top: $(TILE_NETLIST) $(TOP_NETLIST) $(CELL_MODELS)
	$(call scan_check,rxd_top,rxd_top_scan_tb,$(TILE_NETLIST) $(TOP_NETLIST),\
	  --netlist $(TOP_NETLIST) --report build/rxd_top/reports/scan_chains.txt \
	  --tile-netlist $(TILE_NETLIST) --tile-report build/rxd_tile/reports/scan_chains.txt)

# ----------------------------------------------------------------------------
# Four-state power-up
# ----------------------------------------------------------------------------

RESET_DIR := $(CHECK_DIR)/reset
RESET_RTL ?= $(TOP_RTL)

# The open reading takes the kit's clock gate, whose gated clock follows an
# unknown enable as an unknown edge. The closed reading takes an enable that
# is unknown when latched as closed, so a register whose gate enable lacks
# its reset sees no edge and stays unknown.
CLOSED_DIR    := $(CHECK_DIR)/cells_closed
CLOSED_MODELS := $(CLOSED_DIR)/cells.f

RESET_MODELS_open   := $(CELL_MODELS)
RESET_MODELS_closed := $(CLOSED_MODELS)

# The copies of the sequential models lose every clock gate, so a netlist
# with a gate that the closed models lack fails to elaborate.
$(CLOSED_MODELS): $(CELL_MODELS) tb/cells/icg_model_closed.sv
	@mkdir -p $(@D)
	@rm -f $(@D)/*.v
	@for file in $$(grep '_SEQ_' $(CELL_MODELS)); do \
	  grep -q '^module ICG' $$file || { echo "no clock gates in $$file"; exit 1; }; \
	  sed -e '/^module ICG/,/^endmodule/d' $$file > $(@D)/$$(basename $$file) || exit 1; \
	done
	@test $$(ls $(@D)/*.v | wc -l) -eq 3 || { echo "expected three sequential model files"; exit 1; }
	@! grep -E '^[[:space:]]*module[[:space:]]+ICG' $(@D)/*.v || { echo "clock gates left in $(@D)"; exit 1; }
	@sed -e 's|^.*/\(asap7sc7p5t_SEQ_[^/]*\)$$|$(@D)/\1|' $(CELL_MODELS) > $@
	@echo tb/cells/icg_model_closed.sv >> $@

# Both views also check the gated registers that have a reset value, as
# tb/reset/reset_registers.txt lists them: the RTL view by their names, the
# netlist view by the flops that hold their bits in the top netlist. The
# bench takes each view's lines from its own include folder.
RESET_LIST            := tb/reset/reset_registers.txt
RESET_INCLUDE_rtl     := $(RESET_DIR)/rtl/reset_registers.svh
RESET_INCLUDE_netlist := $(RESET_DIR)/netlist/reset_registers.svh

$(RESET_INCLUDE_rtl): $(RESET_LIST) scripts/reset_registers.py
	@$(PYTHON) scripts/reset_registers.py --list $(RESET_LIST) --out $@

# Written again with the top netlist on every call, and never left behind
# by a failed call, so that no run checks the flops of another netlist.
$(RESET_INCLUDE_netlist): $(TOP_NETLIST) $(RESET_LIST) scripts/reset_registers.py FORCE
	@$(PYTHON) scripts/reset_registers.py --list $(RESET_LIST) --netlist $(TOP_NETLIST) \
	  --top rxd_top --out $@

# reset_check(view, order, reading, sources)
define reset_check
@mkdir -p $(RESET_DIR)
@$(call simulate,-f $(RESET_MODELS_$(3)) +incdir+$(RESET_DIR)/$(1) $(4) tb/reset/rxd_reset_tb.sv,rxd_reset_tb,$(RESET_DIR)/$(1)_$(2)_$(3).log,+view=$(1) +order=$(2) +reading=$(3)); \
simulated=$$?; \
grep -v -e '^ *Time:' $(RESET_DIR)/$(1)_$(2)_$(3).log | head -n 40; \
echo "$(1) $(2) $(3): $$(tail -n 1 $(RESET_DIR)/$(1)_$(2)_$(3).log.time)"; \
test $$simulated -eq 0 && $(call passed,$(RESET_DIR)/$(1)_$(2)_$(3).log,RESET)
endef

check-reset: check-reset-open check-reset-closed

check-reset-open: check-reset-rtl-core-open check-reset-rtl-cfg-open \
                  check-reset-netlist-core-open check-reset-netlist-cfg-open

check-reset-closed: check-reset-rtl-core-closed check-reset-rtl-cfg-closed \
                    check-reset-netlist-core-closed check-reset-netlist-cfg-closed

# Open reading
check-reset-rtl-core-open: $(CELL_MODELS) $(RESET_INCLUDE_rtl)
	$(call reset_check,rtl,core_first,open,$(RESET_RTL))

check-reset-rtl-cfg-open: $(CELL_MODELS) $(RESET_INCLUDE_rtl)
	$(call reset_check,rtl,cfg_first,open,$(RESET_RTL))

check-reset-netlist-core-open: $(TILE_NETLIST) $(TOP_NETLIST) $(CELL_MODELS) $(RESET_INCLUDE_netlist)
	$(call reset_check,netlist,core_first,open,$(PACKAGE) $(TILE_NETLIST) $(TOP_NETLIST))

check-reset-netlist-cfg-open: $(TILE_NETLIST) $(TOP_NETLIST) $(CELL_MODELS) $(RESET_INCLUDE_netlist)
	$(call reset_check,netlist,cfg_first,open,$(PACKAGE) $(TILE_NETLIST) $(TOP_NETLIST))

# Closed reading
check-reset-rtl-core-closed: $(CLOSED_MODELS) $(RESET_INCLUDE_rtl)
	$(call reset_check,rtl,core_first,closed,$(RESET_RTL))

check-reset-rtl-cfg-closed: $(CLOSED_MODELS) $(RESET_INCLUDE_rtl)
	$(call reset_check,rtl,cfg_first,closed,$(RESET_RTL))

check-reset-netlist-core-closed: $(TILE_NETLIST) $(TOP_NETLIST) $(CLOSED_MODELS) $(RESET_INCLUDE_netlist)
	$(call reset_check,netlist,core_first,closed,$(PACKAGE) $(TILE_NETLIST) $(TOP_NETLIST))

check-reset-netlist-cfg-closed: $(TILE_NETLIST) $(TOP_NETLIST) $(CLOSED_MODELS) $(RESET_INCLUDE_netlist)
	$(call reset_check,netlist,cfg_first,closed,$(PACKAGE) $(TILE_NETLIST) $(TOP_NETLIST))

# ----------------------------------------------------------------------------
# Gated flops, SLVT share and utilization
# ----------------------------------------------------------------------------

check-gating: $(TILE_NETLIST) $(TOP_NETLIST)
	$(PYTHON) scripts/gated_flops.py --tile-netlist $(TILE_NETLIST) \
	  --top-netlist $(TOP_NETLIST) --min $(GATED_MIN_PCT)

check-slvt: $(TILE_NETLIST) $(TOP_NETLIST)
	$(PYTHON) scripts/vt_share.py --tile-netlist $(TILE_NETLIST) \
	  --top-netlist $(TOP_NETLIST) --max $(SLVT_MAX_PCT)

# The tile's starting figure is read from its floorplan, against the
# utilization that its flow settings ask for.
check-utilization:
	@$(PYTHON) scripts/utilization.py --level rxd_tile --def build/rxd_tile/$(CHECK_STAGE).def \
	  --floorplan build/rxd_tile/2_floorplan.def --start-setting flow/rxd_tile/setup.tcl \
	  --max $(UTILIZATION_MAX); tile=$$?; \
	$(PYTHON) scripts/utilization.py --level rxd_top --def build/rxd_top/$(CHECK_STAGE).def \
	  --lef $(TILE_LEF) --max $(UTILIZATION_MAX); top=$$?; \
	test $$tile -eq 0 && test $$top -eq 0

# ----------------------------------------------------------------------------
# Flat timing of both levels
# ----------------------------------------------------------------------------

# Both levels are read from their final layouts, the tile's netlist and
# parasitics once for each of its 16 instances. Each mode and corner gets a
# session of its own, as at sign-off.
FLAT_DIR          := $(CHECK_DIR)/flat
FLAT_STAGE        ?= 6_final
FLAT_TOP_NETLIST  ?= build/rxd_top/$(FLAT_STAGE).v
FLAT_TOP_SPEF     ?= build/rxd_top/$(FLAT_STAGE).spef
FLAT_TILE_NETLIST ?= build/rxd_tile/6_final.v
FLAT_TILE_SPEF    ?= build/rxd_tile/6_final.spef
FLAT_RUNS         := func:SS func:FF shift:SS shift:FF
FLAT_TIMEOUT      ?= 900

check-flat-timing:
	@mkdir -p $(FLAT_DIR); status=0; \
	for run in $(FLAT_RUNS); do \
	  mode=$${run%:*}; corner=$${run#*:}; log=$(FLAT_DIR)/$${mode}_$${corner}; \
	  rm -f $$log.out $$log.time; \
	  FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_REPORT_DIR=$(FLAT_DIR) \
	    FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) \
	    FLAT_TILE_NETLIST=$(FLAT_TILE_NETLIST) FLAT_TILE_SPEF=$(FLAT_TILE_SPEF) \
	    FLAT_SKEW_MAX_PS=$(SKEW_MAX_PS) FLAT_CORE_INSERTION_MAX_PS=$(CORE_INSERTION_MAX_PS) \
	    FLAT_CFG_INSERTION_MAX_PS=$(CFG_INSERTION_MAX_PS) \
	    /usr/bin/time -f "%e s wall, %M kB peak" -o $$log.time \
	    timeout $(FLAT_TIMEOUT) $(PNR) -threads $(CHECK_THREADS) -no_init -exit -log $$log.log \
	    scripts/flat_timing.tcl > $$log.out 2>&1 < /dev/null; code=$$?; \
	  grep -E '^(FIGURE|FLAT |worst )' $$log.out; \
	  echo "$$mode $$corner: $$(tail -n 1 $$log.time)"; \
	  if [ $$code -eq 124 ]; then echo "FLAT FAIL: stopped after $(FLAT_TIMEOUT) s"; fi; \
	  if [ $$code -ne 0 ] || ! grep -qx "FLAT PASS" $$log.out; then \
	    status=1; grep -q '^FLAT FAIL' $$log.out || tail -n 5 $$log.out; \
	  fi; \
	done; \
	if [ $$status -eq 0 ]; then echo "FLAT TIMING PASS"; else echo "FLAT TIMING FAIL"; fi; \
	exit $$status

# ----------------------------------------------------------------------------
# Power at idle, partial and full load
# ----------------------------------------------------------------------------

# The workload, partial and idle runs play on the final netlists of both
# levels, each recording activity over a window of steady traffic, and the
# cell power of both levels is taken at TT with the extracted parasitics.
POWER_DIR          := $(CHECK_DIR)/power
POWER_TOP_NETLIST  ?= $(FLAT_TOP_NETLIST)
POWER_TOP_SPEF     ?= $(FLAT_TOP_SPEF)
POWER_TILE_NETLIST ?= $(FLAT_TILE_NETLIST)
POWER_TILE_SPEF    ?= $(FLAT_TILE_SPEF)
POWER_SOURCES       = -f $(CELL_MODELS) $(PACKAGE) $(POWER_TILE_NETLIST) $(POWER_TOP_NETLIST) \
                      tb/rxd_tb.sv
POWER_TIMEOUT      ?= 1800

check-power: $(CELL_MODELS)
	@mkdir -p $(POWER_DIR)
	@rm -f $(POWER_DIR)/*.saif $(POWER_DIR)/power*
	@$(PYTHON) scripts/power_ratio.py windows --out $(POWER_DIR)/windows.txt
	@status=0; \
	while read run begin end; do \
	  log=$(POWER_DIR)/$$run.log; \
	  $(call simulate_activity,$(POWER_SOURCES),rxd_tb,$$log,+test=$$run,$(POWER_DIR)/$$run.saif,rxd_tb.dut,$$begin,$$end) \
	    || { echo "POWER FAIL: the $$run run did not stop cleanly at its window's end" \
	         "($$(tr '\n' ' ' < $$log.status 2>/dev/null))"; status=1; }; \
	  echo "$$run simulated: $$(tail -n 1 $$log.time)"; \
	  grep -q "^run $$run: " $$log || { echo "POWER FAIL: the $$run run loaded no vectors"; status=1; }; \
	  if grep -E '^(ERROR|MISMATCH|BENCH FAIL|%Error)' $$log; then status=1; fi; \
	  $(PYTHON) scripts/power_ratio.py pins --saif $(POWER_DIR)/$$run.saif --window $$begin $$end \
	    --netlist $(POWER_TILE_NETLIST) --netlist $(POWER_TOP_NETLIST) --scope rxd_tb/dut \
	    --out $(POWER_DIR)/$${run}_pins.saif || status=1; \
	done < $(POWER_DIR)/windows.txt; \
	test $$status -eq 0 || { echo "POWER FAIL"; exit 1; }
	@POWER_TOP_NETLIST=$(POWER_TOP_NETLIST) POWER_TOP_SPEF=$(POWER_TOP_SPEF) \
	  POWER_TILE_NETLIST=$(POWER_TILE_NETLIST) POWER_TILE_SPEF=$(POWER_TILE_SPEF) \
	  POWER_ACTIVITY_DIR=$(POWER_DIR) POWER_SCOPE=rxd_tb/dut POWER_REPORT=$(POWER_DIR)/power.txt \
	  /usr/bin/time -f "%e s wall, %M kB peak" -o $(POWER_DIR)/power.time \
	  timeout $(POWER_TIMEOUT) $(PNR) -threads $(CHECK_THREADS) -no_init -exit \
	  -log $(POWER_DIR)/power.log scripts/power.tcl > $(POWER_DIR)/power.out 2>&1 < /dev/null; \
	code=$$?; \
	if [ $$code -eq 124 ]; then echo "POWER FAIL: power analysis stopped after $(POWER_TIMEOUT) s"; fi; \
	if [ $$code -ne 0 ]; then grep -v '^read ' $(POWER_DIR)/power.out | tail -n 10; echo "POWER FAIL"; exit 1; fi
	@grep -E '^(workload|partial|idle): ' $(POWER_DIR)/power.out
	@echo "power analysis: $$(tail -n 1 $(POWER_DIR)/power.time)"
	@$(PYTHON) scripts/power_ratio.py ratios --report $(POWER_DIR)/power.txt --activity zero-delay \
	  --idle-max $(IDLE_MAX_PCT) --partial-max $(PARTIAL_MAX_PCT)

# ----------------------------------------------------------------------------
# Glitch power at full load
# ----------------------------------------------------------------------------

# One bench run (GLITCH_RUN, the workload unless given) plays once at zero
# delay, as for the power check, and once with the routed delays of both
# levels at TT from an SDF file. Both record the power check's window, or
# its first GLITCH_CYCLES cycles, and both go through the power analysis,
# so that the rise in power is what glitches add. A GLITCH_SDF given
# outside this folder is taken as it is.
GLITCH_RUN             ?= workload
GLITCH_SDF_DIR         := $(CHECK_DIR)/glitch
GLITCH_DIR             := $(GLITCH_SDF_DIR)/$(GLITCH_RUN)
GLITCH_TOP_NETLIST     ?= $(POWER_TOP_NETLIST)
GLITCH_TOP_SPEF        ?= $(POWER_TOP_SPEF)
GLITCH_TILE_NETLIST    ?= $(POWER_TILE_NETLIST)
GLITCH_TILE_SPEF       ?= $(POWER_TILE_SPEF)
GLITCH_SDF             ?= $(GLITCH_SDF_DIR)/rxd_top_tt.sdf
GLITCH_SOURCES          = -f $(CELL_MODELS) $(PACKAGE) $(GLITCH_TILE_NETLIST) $(GLITCH_TOP_NETLIST) \
                          tb/rxd_tb.sv
GLITCH_CYCLES          ?= 0

# every cell annotated, no timing check fired
GLITCH_UNANNOTATED_MAX := 0
GLITCH_VIOLATIONS_MAX  := 0
GLITCH_TIMEOUT         ?= 900

$(GLITCH_SDF_DIR)/rxd_top_tt.sdf: FORCE
	@mkdir -p $(@D)
	@SDF_TOP_NETLIST=$(GLITCH_TOP_NETLIST) SDF_TOP_SPEF=$(GLITCH_TOP_SPEF) \
	  SDF_TILE_NETLIST=$(GLITCH_TILE_NETLIST) SDF_TILE_SPEF=$(GLITCH_TILE_SPEF) SDF_OUT=$@ \
	  /usr/bin/time -f "%e s wall, %M kB peak" -o $(@D)/sdf.time \
	  timeout $(GLITCH_TIMEOUT) $(PNR) -threads $(CHECK_THREADS) -no_init -exit \
	  -log $(@D)/sdf.log scripts/write_sdf.tcl > $(@D)/sdf.out 2>&1 < /dev/null \
	  || { grep -v '^read ' $(@D)/sdf.out | tail -n 5; rm -f $@; echo "GLITCH FAIL: no SDF"; exit 1; }
	@echo "SDF written: $$(tail -n 1 $(@D)/sdf.time)"

check-glitch: $(GLITCH_SDF) $(CELL_MODELS)
	@mkdir -p $(GLITCH_DIR)
	@rm -f $(GLITCH_DIR)/*.saif $(GLITCH_DIR)/zero.log* $(GLITCH_DIR)/timed.log* \
	  $(GLITCH_DIR)/annotation.txt $(GLITCH_DIR)/nets.txt $(GLITCH_DIR)/power*
	@$(PYTHON) scripts/power_ratio.py windows --runs $(GLITCH_RUN) --out $(GLITCH_DIR)/windows.txt
	@$(PYTHON) scripts/glitch.py window --windows $(GLITCH_DIR)/windows.txt --run $(GLITCH_RUN) --cycles $(GLITCH_CYCLES) \
	  --out $(GLITCH_DIR)/window.txt
	@read begin end < $(GLITCH_DIR)/window.txt; status=0; \
	for run in zero timed; do \
	  log=$(GLITCH_DIR)/$$run.log; \
	  if [ $$run = zero ]; then \
	    $(call simulate_activity,$(GLITCH_SOURCES),rxd_tb,$$log,+test=$(GLITCH_RUN),$(GLITCH_DIR)/$$run.saif,rxd_tb.dut,$$begin,$$end); \
	  else \
	    $(call simulate_timed_activity,$(GLITCH_SOURCES),rxd_tb,$$log,+test=$(GLITCH_RUN),$(GLITCH_DIR)/$$run.saif,rxd_tb.dut,$$begin,$$end,$(GLITCH_SDF),$(GLITCH_DIR)/timing_checks.tsv); \
	  fi \
	    || { echo "GLITCH FAIL: the $$run run did not stop cleanly at its window's end" \
	         "($$(tr '\n' ' ' < $$log.status 2>/dev/null))"; status=1; }; \
	  echo "$$run run simulated: $$(tail -n 1 $$log.time)"; \
	  grep -q "^run $(GLITCH_RUN): " $$log || { echo "GLITCH FAIL: the $$run run loaded no vectors"; status=1; }; \
	  errors=$$(grep -E '^(ERROR|MISMATCH|BENCH FAIL|%Error)' $$log | head -n 5); \
	  if [ -n "$$errors" ]; then echo "$$errors"; echo "GLITCH FAIL: the $$run run reports errors"; status=1; fi; \
	  test $$status -eq 0 || exit 1; \
	done; \
	$(call annotation_summary,$(GLITCH_DIR)/timed.log,$(GLITCH_DIR)/annotation.txt) || exit 1; \
	$(PYTHON) scripts/glitch.py toggles --zero $(GLITCH_DIR)/zero.saif --timed $(GLITCH_DIR)/timed.saif \
	  --annotation $(GLITCH_DIR)/annotation.txt --window $$begin $$end \
	  --unannotated-max $(GLITCH_UNANNOTATED_MAX) --violations-max $(GLITCH_VIOLATIONS_MAX) \
	  --out $(GLITCH_DIR)/nets.txt || { echo "GLITCH FAIL"; exit 1; }; \
	for run in zero timed; do \
	  $(PYTHON) scripts/power_ratio.py pins --saif $(GLITCH_DIR)/$$run.saif --window $$begin $$end \
	    --netlist $(GLITCH_TILE_NETLIST) --netlist $(GLITCH_TOP_NETLIST) --scope rxd_tb/dut \
	    --out $(GLITCH_DIR)/$${run}_pins.saif || { echo "GLITCH FAIL"; exit 1; }; \
	done
	@POWER_TOP_NETLIST=$(GLITCH_TOP_NETLIST) POWER_TOP_SPEF=$(GLITCH_TOP_SPEF) \
	  POWER_TILE_NETLIST=$(GLITCH_TILE_NETLIST) POWER_TILE_SPEF=$(GLITCH_TILE_SPEF) \
	  POWER_ACTIVITY_DIR=$(GLITCH_DIR) POWER_SCOPE=rxd_tb/dut POWER_REPORT=$(GLITCH_DIR)/power.txt \
	  POWER_RUNS="zero timed" \
	  /usr/bin/time -f "%e s wall, %M kB peak" -o $(GLITCH_DIR)/power.time \
	  timeout $(POWER_TIMEOUT) $(PNR) -threads $(CHECK_THREADS) -no_init -exit \
	  -log $(GLITCH_DIR)/power.log scripts/power.tcl > $(GLITCH_DIR)/power.out 2>&1 < /dev/null \
	  || { grep -v '^read ' $(GLITCH_DIR)/power.out | tail -n 10; echo "GLITCH FAIL"; exit 1; }
	@echo "power analysis: $$(tail -n 1 $(GLITCH_DIR)/power.time)"
	@$(PYTHON) scripts/glitch.py power --report $(GLITCH_DIR)/power.txt

# ----------------------------------------------------------------------------
# Timed power at idle, partial and full load (the reported figures)
# ----------------------------------------------------------------------------

# Each run of check-power plays again on the same netlists and over the same
# window, with the routed delays of both levels at TT from the SDF file of
# the glitch check, and the power analysis reads the three timed
# activities. These are the figures that the hand-off reports and on which
# the idle and partial ratios are judged; the zero-delay figures of
# check-power stay beside them as a cross-check, and each run's toggles are
# compared net by net with its zero-delay run. The simulator rejects a
# pulse shorter than the delay of the cell path or wire that it crosses
# (tools/activity.mk), so a glitch counts when a cell passes it at full
# swing. The three runs go side by side, CHECK_THREADS threads each.
TIMED_DIR  := $(CHECK_DIR)/power_timed
RUNS_OF_POWER := workload partial idle
TIMED_JOBS := $(addprefix power-timed-,$(RUNS_OF_POWER))

.PHONY: check-power-timed $(TIMED_JOBS)

check-power-timed: $(GLITCH_SDF_DIR)/rxd_top_tt.sdf $(CELL_MODELS)
	@test -s $(POWER_DIR)/power.txt && test -s $(POWER_DIR)/windows.txt \
	  || { echo "TIMED POWER FAIL: no zero-delay power in $(POWER_DIR); make check-power writes it"; exit 1; }
	@rm -rf $(TIMED_DIR) && mkdir -p $(TIMED_DIR)
	@cp $(POWER_DIR)/windows.txt $(TIMED_DIR)/windows.txt
	@$(MAKE) --no-print-directory -j $(words $(TIMED_JOBS)) $(TIMED_JOBS) \
	  || { echo "TIMED POWER FAIL"; exit 1; }
	@POWER_TOP_NETLIST=$(GLITCH_TOP_NETLIST) POWER_TOP_SPEF=$(GLITCH_TOP_SPEF) \
	  POWER_TILE_NETLIST=$(GLITCH_TILE_NETLIST) POWER_TILE_SPEF=$(GLITCH_TILE_SPEF) \
	  POWER_ACTIVITY_DIR=$(TIMED_DIR) POWER_SCOPE=rxd_tb/dut POWER_REPORT=$(TIMED_DIR)/power.txt \
	  POWER_RUNS="$(RUNS_OF_POWER)" \
	  /usr/bin/time -f "%e s wall, %M kB peak" -o $(TIMED_DIR)/power.time \
	  timeout $(POWER_TIMEOUT) $(PNR) -threads $(CHECK_THREADS) -no_init -exit \
	  -log $(TIMED_DIR)/power.log scripts/power.tcl > $(TIMED_DIR)/power.out 2>&1 < /dev/null; \
	code=$$?; \
	if [ $$code -eq 124 ]; then echo "TIMED POWER FAIL: power analysis stopped after $(POWER_TIMEOUT) s"; fi; \
	if [ $$code -ne 0 ]; then grep -v '^read ' $(TIMED_DIR)/power.out | tail -n 10; echo "TIMED POWER FAIL"; exit 1; fi
	@grep -E '^(workload|partial|idle): ' $(TIMED_DIR)/power.out
	@echo "power analysis: $$(tail -n 1 $(TIMED_DIR)/power.time)"
	@$(PYTHON) scripts/power_ratio.py compare --zero $(POWER_DIR)/power.txt --timed $(TIMED_DIR)/power.txt
	@$(PYTHON) scripts/power_ratio.py ratios --report $(TIMED_DIR)/power.txt --activity timed \
	  --idle-max $(IDLE_MAX_PCT) --partial-max $(PARTIAL_MAX_PCT)

# One timed run: its activity, the annotation of every SDF row, the toggles
# against the zero-delay run and the activity on the cells' pins
$(TIMED_JOBS): power-timed-%:
	@set -- $$(grep "^$* " $(TIMED_DIR)/windows.txt); \
	test $$# -eq 3 || { echo "TIMED POWER FAIL: no window of $* in $(TIMED_DIR)/windows.txt"; exit 1; }; \
	begin=$$2; end=$$3; log=$(TIMED_DIR)/$*.log; \
	$(call simulate_timed_activity,$(GLITCH_SOURCES),rxd_tb,$$log,+test=$*,$(TIMED_DIR)/$*.saif,rxd_tb.dut,$$begin,$$end,$(GLITCH_SDF),$(TIMED_DIR)/$*_timing_checks.tsv) \
	  || { echo "TIMED POWER FAIL: the timed $* run did not stop cleanly at its window's end" \
	       "($$(tr '\n' ' ' < $$log.status 2>/dev/null))"; exit 1; }; \
	echo "timed $* run simulated: $$(tail -n 1 $$log.time)"; \
	grep -q "^run $*: " $$log || { echo "TIMED POWER FAIL: the timed $* run loaded no vectors"; exit 1; }; \
	errors=$$(grep -E '^(ERROR|MISMATCH|BENCH FAIL|%Error)' $$log | head -n 5); \
	if [ -n "$$errors" ]; then echo "$$errors"; echo "TIMED POWER FAIL: the timed $* run reports errors"; exit 1; fi; \
	$(call annotation_summary,$$log,$(TIMED_DIR)/$*_annotation.txt) || exit 1; \
	$(PYTHON) scripts/glitch.py toggles --zero $(POWER_DIR)/$*.saif --timed $(TIMED_DIR)/$*.saif \
	  --annotation $(TIMED_DIR)/$*_annotation.txt --window $$begin $$end \
	  --unannotated-max $(GLITCH_UNANNOTATED_MAX) --violations-max $(GLITCH_VIOLATIONS_MAX) \
	  --out $(TIMED_DIR)/$*_nets.txt > $(TIMED_DIR)/$*_toggles.txt; code=$$?; \
	sed "s/^/$*: /" $(TIMED_DIR)/$*_toggles.txt; \
	test $$code -eq 0 || { echo "TIMED POWER FAIL: the timed $* run"; exit 1; }; \
	$(PYTHON) scripts/power_ratio.py pins --saif $(TIMED_DIR)/$*.saif --window $$begin $$end \
	  --netlist $(GLITCH_TILE_NETLIST) --netlist $(GLITCH_TOP_NETLIST) --scope rxd_tb/dut \
	  --out $(TIMED_DIR)/$*_pins.saif || { echo "TIMED POWER FAIL: the timed $* run"; exit 1; }

# ----------------------------------------------------------------------------
# Full-load power by register class, unit and clock part
# ----------------------------------------------------------------------------

# Reads the activities that check-power and check-power-timed left, takes
# the power of every cell at full load with each, and sorts it by register
# class, by the unit that each gate feeds and by the part of the clock
# network.
BREAKDOWN_DIR := $(CHECK_DIR)/power_breakdown

.PHONY: power-breakdown

power-breakdown:
	@test -s $(POWER_DIR)/workload_pins.saif && test -s $(TIMED_DIR)/workload_pins.saif \
	  && test -s $(TIMED_DIR)/workload.saif \
	  || { echo "BREAKDOWN FAIL: make check-power check-power-timed first"; exit 1; }
	@rm -rf $(BREAKDOWN_DIR) && mkdir -p $(BREAKDOWN_DIR)
	@for activity in zero:$(POWER_DIR) timed:$(TIMED_DIR); do \
	  name=$${activity%%:*}; folder=$${activity#*:}; \
	  POWER_TOP_NETLIST=$(GLITCH_TOP_NETLIST) POWER_TOP_SPEF=$(GLITCH_TOP_SPEF) \
	  POWER_TILE_NETLIST=$(GLITCH_TILE_NETLIST) POWER_TILE_SPEF=$(GLITCH_TILE_SPEF) \
	  POWER_ACTIVITY_DIR=$$folder POWER_SCOPE=rxd_tb/dut POWER_RUNS=workload \
	  POWER_REPORT=$(BREAKDOWN_DIR)/power_$$name.txt POWER_CELL_REPORT=$(BREAKDOWN_DIR)/cells_$$name.txt \
	  timeout $(POWER_TIMEOUT) $(PNR) -threads $(CHECK_THREADS) -no_init -exit \
	  -log $(BREAKDOWN_DIR)/power_$$name.log scripts/power.tcl > $(BREAKDOWN_DIR)/power_$$name.out 2>&1 < /dev/null \
	  || { tail -n 10 $(BREAKDOWN_DIR)/power_$$name.out; echo "BREAKDOWN FAIL"; exit 1; }; \
	  grep '^workload: ' $(BREAKDOWN_DIR)/power_$$name.out | sed "s/^/$$name /"; \
	done
	@$(PYTHON) scripts/power_breakdown.py --cells-zero $(BREAKDOWN_DIR)/cells_zero.txt \
	  --cells-timed $(BREAKDOWN_DIR)/cells_timed.txt \
	  --tile-netlist $(GLITCH_TILE_NETLIST) --top-netlist $(GLITCH_TOP_NETLIST) \
	  --saif $(TIMED_DIR)/workload.saif --out $(BREAKDOWN_DIR)/breakdown.txt
	@gzip -f $(BREAKDOWN_DIR)/cells_zero.txt $(BREAKDOWN_DIR)/cells_timed.txt
	@awk -F '\t' '$$1 != "ROW" || $$9 >= 0.05' $(BREAKDOWN_DIR)/breakdown.txt

# ----------------------------------------------------------------------------
# Lost reset in a layout netlist (DR-4)
# ----------------------------------------------------------------------------

# A faulty copy of the top netlist, with the core reset taken out of the
# enables of the IIR state, DFE loop and accumulator gates, as an input on
# which the netlist views of check-reset must fail. Run them with
# TOP_NETLIST set to this file. It is never part of the hand-off.
DR4_NETLIST := $(CHECK_DIR)/rxd_top/$(CHECK_STAGE)_dr4.v
DR4_GATES   := u_iir.u_gate_state.u_icg:u_iir.reset_q \
               u_lms.u_gate_acc.u_icg:u_lms.reset_q \
               u_prefix.u_gate_loop.u_icg:u_prefix.reset_q

fault-netlist-dr4: $(CHECK_DIR)/rxd_top/$(CHECK_STAGE).v $(TILE_NETLIST)
	@$(PYTHON) scripts/fault_netlist.py --netlist $(CHECK_DIR)/rxd_top/$(CHECK_STAGE).v \
	  --tile-netlist $(TILE_NETLIST) $(addprefix --gate ,$(DR4_GATES)) --out $(DR4_NETLIST)

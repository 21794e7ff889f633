# ============================================================================
# checks.mk : project checks beside sign-off
# ============================================================================

include tools/simulator.mk

CHECK_DIR     := build/checks
CHECK_STAGE   ?= 3_place
CHECK_THREADS := 4
PYTHON        ?= python3
KIT_MODELS    := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
TILE_LEF      := build/rxd_tile/views/rxd_tile.lef

.PHONY: checks check-scan check-scan-tile check-scan-top check-reset \
        check-reset-rtl-core check-reset-rtl-cfg check-reset-netlist-core \
        check-reset-netlist-cfg check-gating check-slvt check-utilization

checks: check-scan check-reset check-gating check-slvt check-utilization

# Each simulation takes CHECK_THREADS threads, so the runs go one at a time.
.NOTPARALLEL: checks check-scan check-reset

# ----------------------------------------------------------------------------
# Limits
# ----------------------------------------------------------------------------

GATED_MIN_PCT   := 95
SLVT_MAX_PCT    := 32
UTILIZATION_MAX := 0.70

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

# reset_check(view, order, sources)
define reset_check
@mkdir -p $(RESET_DIR)
@$(call simulate,-f $(CELL_MODELS) $(3) tb/reset/rxd_reset_tb.sv,rxd_reset_tb,$(RESET_DIR)/$(1)_$(2).log,+view=$(1) +order=$(2)); \
simulated=$$?; \
grep -v -e '^ *Time:' $(RESET_DIR)/$(1)_$(2).log | head -n 20; \
echo "$(1) $(2): $$(tail -n 1 $(RESET_DIR)/$(1)_$(2).log.time)"; \
test $$simulated -eq 0 && $(call passed,$(RESET_DIR)/$(1)_$(2).log,RESET)
endef

check-reset: check-reset-rtl-core check-reset-rtl-cfg check-reset-netlist-core \
             check-reset-netlist-cfg

check-reset-rtl-core: $(CELL_MODELS)
	$(call reset_check,rtl,core_first,$(RESET_RTL))

check-reset-rtl-cfg: $(CELL_MODELS)
	$(call reset_check,rtl,cfg_first,$(RESET_RTL))

check-reset-netlist-core: $(TILE_NETLIST) $(TOP_NETLIST) $(CELL_MODELS)
	$(call reset_check,netlist,core_first,$(PACKAGE) $(TILE_NETLIST) $(TOP_NETLIST))

check-reset-netlist-cfg: $(TILE_NETLIST) $(TOP_NETLIST) $(CELL_MODELS)
	$(call reset_check,netlist,cfg_first,$(PACKAGE) $(TILE_NETLIST) $(TOP_NETLIST))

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

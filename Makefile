# ============================================================================
# Makefile : Pianette-RXD build targets
# ============================================================================

BUILD   := build
THREADS := 4

.PHONY: synth synth-tile synth-top equiv-tile equiv-top

synth: synth-tile synth-top

# ----------------------------------------------------------------------------
# Cell libraries
# ----------------------------------------------------------------------------

LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM

# Slow corner. Flops and clock cells are RVT, logic is LVT, and SLVT is
# offered at a price for the paths that need it. The first library sets the
# time unit (ps).
SLOW_LIBS := \
  asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib \
  asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib \
  asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib \
  asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib \
  asap7sc7p5t_AO_LVT_SS_nldm_211120.lib \
  asap7sc7p5t_OA_LVT_SS_nldm_211120.lib \
  asap7sc7p5t_INVBUF_SLVT_SS_nldm_220122.lib \
  asap7sc7p5t_SIMPLE_SLVT_SS_nldm_211120.lib \
  asap7sc7p5t_AO_SLVT_SS_nldm_211120.lib \
  asap7sc7p5t_OA_SLVT_SS_nldm_211120.lib

# The platform's own list, flops without a scan twin (so that the layout can
# swap every flop for SDFH), and RVT buffers, which are kept for the clock
# tree and the port drivers.
DONT_USE := \
  *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* \
  DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* \
  BUF*_ASAP7_75t_R INV*_ASAP7_75t_R CKINV*_ASAP7_75t_R HB*_ASAP7_75t_R

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

PACKAGE    := rtl/rxd_pkg.sv
COMMON_RTL := $(filter-out rtl/rxd_pkg.sv rtl/rxd_tile% rtl/rxd_top%,$(sort $(wildcard rtl/*.sv)))
TILE_RTL   := $(PACKAGE) $(COMMON_RTL) $(sort $(wildcard rtl/rxd_tile*.sv))
TOP_RTL    := $(TILE_RTL) $(sort $(wildcard rtl/rxd_top*.sv))

include tools/tools.mk

# ----------------------------------------------------------------------------
# rxd_tile
# ----------------------------------------------------------------------------

TILE_DIR  := $(BUILD)/rxd_tile
TILE_SDC  := constraints/rxd_tile_func.sdc
TILE_LIBS := $(addprefix $(TILE_DIR)/lib/,$(SLOW_LIBS))

synth-tile: $(TILE_DIR)/1_synth.v

$(TILE_DIR)/1_synth.v: $(TILE_RTL) $(TILE_SDC) $(SYNTH_SCRIPT) $(TILE_LIBS)
	$(call synthesize,rxd_tile,$(TILE_DIR),$(TILE_SDC),$(TILE_RTL),,$(TILE_LIBS))

equiv-tile: $(TILE_DIR)/1_synth.v
	$(call prove,rxd_tile,$(TILE_DIR),core_clk,scan_en=0 test_mode=0,$(TILE_LIBS))

# ----------------------------------------------------------------------------
# rxd_top
# ----------------------------------------------------------------------------

# The tile is a black box with the ports of its RTL until its own timing
# view exists.
TOP_DIR  := $(BUILD)/rxd_top
TOP_SDC  := constraints/rxd_top_func.sdc
TOP_LIBS := $(addprefix $(TOP_DIR)/lib/,$(SLOW_LIBS))

synth-top: $(TOP_DIR)/1_synth.v

$(TOP_DIR)/1_synth.v: $(TOP_RTL) $(TOP_SDC) $(SYNTH_SCRIPT) $(TOP_LIBS)
	$(call synthesize,rxd_top,$(TOP_DIR),$(TOP_SDC),$(TOP_RTL),rxd_tile,$(TOP_LIBS))

equiv-top: $(TOP_DIR)/1_synth.v
	$(call prove,rxd_top,$(TOP_DIR),core_clk,scan_en=0 test_mode=0,$(TOP_LIBS))

# ----------------------------------------------------------------------------
# Library copies
# ----------------------------------------------------------------------------

# Each level unpacks its own run-time copies beside its results.
$(TILE_LIBS) $(TOP_LIBS):
	@mkdir -p $(@D)
	@echo "unpack $(@F)"
	@if [ -f $(LIB_DIR)/$(@F).gz ]; then gunzip -c $(LIB_DIR)/$(@F).gz > $@; else cp $(LIB_DIR)/$(@F) $@; fi

# ----------------------------------------------------------------------------
# Other stages
# ----------------------------------------------------------------------------

-include flow/flow.mk
-include tb/tb.mk
-include model/model.mk

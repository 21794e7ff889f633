# ============================================================================
# Makefile : Pianette-RXD build targets
# ============================================================================

BUILD   := build
STAMPS  := $(BUILD)/stamps
THREADS := 4

.PHONY: synth synth-tile synth-top equiv-tile equiv-tile-freeze equiv-tile-release equiv-top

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

# Every slow library of the three flavours, as the layout reads them, for the
# equivalence check of a placed netlist
LAYOUT_SLOW_LIBS := $(SLOW_LIBS) $(filter-out $(SLOW_LIBS),$(sort $(patsubst %.gz,%,$(notdir \
  $(foreach vt,RVT LVT SLVT,$(wildcard $(LIB_DIR)/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*))))))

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

TILE_DIR         := $(BUILD)/rxd_tile
TILE_SDC         := constraints/rxd_tile_func.sdc
TILE_LIBS        := $(addprefix $(TILE_DIR)/lib/,$(SLOW_LIBS))
TILE_LAYOUT_LIBS := $(addprefix $(TILE_DIR)/lib/,$(LAYOUT_SLOW_LIBS))

synth-tile: $(TILE_DIR)/1_synth.v

$(STAMPS)/rxd_tile.synth.md5: $(TILE_RTL) $(TILE_SDC) $(SYNTH_SCRIPT) $(TILE_LIBS)
$(STAMPS)/rxd_tile.synth.md5: STAMP_SETTINGS = $(DONT_USE)

$(TILE_DIR)/1_synth.v: $(STAMPS)/rxd_tile.synth.md5
	$(call synthesize,rxd_tile,$(TILE_DIR),$(TILE_SDC),$(TILE_RTL),,$(TILE_LIBS))

equiv-tile: $(TILE_DIR)/1_synth.v
	$(call prove,rxd_tile,$(TILE_DIR),core_clk,scan_en=0 test_mode=0,$(TILE_LIBS))

# The tile's synthesized netlist against the RTL of the freeze. The tile's
# comparison points became one packed register after it, for sign-off's
# register pairing, and must keep the function.
RTL_FREEZE := 4b9ac1c

equiv-tile-freeze: $(TILE_DIR)/1_synth.v
	$(call prove_commit,rxd_tile,$(TILE_DIR),$(RTL_FREEZE),$(TILE_RTL),core_clk,scan_en=0 test_mode=0,$(TILE_LIBS), \
	  --register u_slicer.point_e5 --shape 4x7 --first low)

# The tile's synthesized netlist against the RTL of release 1.0, across the
# gates of the registers that change seldom and the ring of the word hold.
RTL_RELEASE := f9c392f

equiv-tile-release: $(TILE_DIR)/1_synth.v
	$(call prove_commit,rxd_tile,$(TILE_DIR),$(RTL_RELEASE),$(TILE_RTL),core_clk,scan_en=0 test_mode=0,$(TILE_LIBS),)

# ----------------------------------------------------------------------------
# rxd_top
# ----------------------------------------------------------------------------

# The tile is a black box with the ports of its RTL until its own timing
# view exists.
TOP_DIR  := $(BUILD)/rxd_top
TOP_SDC  := constraints/rxd_top_func.sdc
TOP_LIBS := $(addprefix $(TOP_DIR)/lib/,$(SLOW_LIBS))

synth-top: $(TOP_DIR)/1_synth.v

$(STAMPS)/rxd_top.synth.md5: $(TOP_RTL) $(TOP_SDC) $(SYNTH_SCRIPT) $(TOP_LIBS)
$(STAMPS)/rxd_top.synth.md5: STAMP_SETTINGS = $(DONT_USE)

$(TOP_DIR)/1_synth.v: $(STAMPS)/rxd_top.synth.md5
	$(call synthesize,rxd_top,$(TOP_DIR),$(TOP_SDC),$(TOP_RTL),rxd_tile,$(TOP_LIBS))

equiv-top: $(TOP_DIR)/1_synth.v
	$(call prove,rxd_top,$(TOP_DIR),core_clk,scan_en=0 test_mode=0,$(TOP_LIBS))

# ----------------------------------------------------------------------------
# Library copies
# ----------------------------------------------------------------------------

# Each level unpacks its own run-time copies beside its results.
$(sort $(TILE_LIBS) $(TILE_LAYOUT_LIBS) $(TOP_LIBS)):
	@mkdir -p $(@D)
	@echo "unpack $(@F)"
	@if [ -f $(LIB_DIR)/$(@F).gz ]; then gunzip -c $(LIB_DIR)/$(@F).gz > $@; else cp $(LIB_DIR)/$(@F) $@; fi

# ----------------------------------------------------------------------------
# Other stages
# ----------------------------------------------------------------------------

-include flow/flow.mk
-include tb/tb.mk
include tb/lockstep/lockstep.mk
-include model/model.mk
-include checks/checks.mk
-include signoff/signoff.mk
-include flow/handoff.mk
include ci/check.mk

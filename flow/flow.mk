# ============================================================================
# flow.mk : floorplan, placement and views of both levels
# ============================================================================

# The layout tool takes OpenROAD's command line and Tcl. tools/tools.mk names
# the one in use as PNR. Pictures are drawn by OpenROAD itself.
PNR          ?= openroad
PNR_THREADS  := 8
VIEWER       ?= openroad
PYTHON       ?= python3
TIMER        := /usr/bin/time -f "%e s wall, %M kB peak"

.PHONY: tile-floorplan tile-place tile-views tile-timing top-floorplan top-place \
        top-timing pictures check-floorplan check-floorplan-tile check-floorplan-top

# run_layout(script, log and time stem, environment), from the project's root.
# A stage also fails where the timer warned that a name in the constraints
# matches nothing. A failed stage keeps its DEF to look at, but loses the
# target, so that the next call runs it again.
define run_layout
@mkdir -p $(dir $(2))
$(3) $(TIMER) -o $(2).time $(PNR) -threads $(PNR_THREADS) -no_init -exit -log $(2).log \
  $(1) > /dev/null || { tail -30 $(2).log; rm -f $@; exit 1; }
@! grep -E "WARNING STA-[0-9]+\] .* not found" $(2).log || { rm -f $@; exit 1; }
@cat $(2).time
endef

# Each stage depends on the stamp of its inputs, not on the inputs
# themselves, so that it runs again only when their content changes.
FLOW_COMMON := flow/common/util.tcl flow/common/spine.tcl flow/rxd_top/outline.tcl
SCAN_SCRIPTS := flow/scan/swap.tcl flow/scan/stitch.tcl flow/scan/enable_tree.tcl

# ----------------------------------------------------------------------------
# rxd_tile
# ----------------------------------------------------------------------------

TILE_BUILD  := build/rxd_tile
TILE_FLOW   := flow/rxd_tile
TILE_VIEWS  := $(TILE_BUILD)/views
TILE_LIBS_V := $(TILE_VIEWS)/rxd_tile_ss.lib $(TILE_VIEWS)/rxd_tile_tt.lib \
               $(TILE_VIEWS)/rxd_tile_ff.lib

tile-floorplan: $(TILE_BUILD)/2_floorplan.odb
tile-place: $(TILE_BUILD)/3_place.odb
tile-views: $(TILE_VIEWS)/rxd_tile.lef $(TILE_LIBS_V)

$(STAMPS)/rxd_tile.floorplan.md5: $(TILE_BUILD)/1_synth.v constraints/rxd_tile_func.sdc \
    $(FLOW_COMMON) flow/scan/swap.tcl $(TILE_FLOW)/setup.tcl $(TILE_FLOW)/floorplan.tcl \
    $(TILE_FLOW)/pins.tcl $(TILE_FLOW)/pdn.tcl

$(TILE_BUILD)/2_floorplan.odb: $(STAMPS)/rxd_tile.floorplan.md5
	$(call run_layout,$(TILE_FLOW)/floorplan.tcl,$(TILE_BUILD)/logs/2_floorplan,)

$(STAMPS)/rxd_tile.place.md5: $(TILE_BUILD)/2_floorplan.odb constraints/rxd_tile_func.sdc \
    $(FLOW_COMMON) $(SCAN_SCRIPTS) $(TILE_FLOW)/setup.tcl $(TILE_FLOW)/place.tcl

$(TILE_BUILD)/3_place.odb: $(STAMPS)/rxd_tile.place.md5
	$(call run_layout,$(TILE_FLOW)/place.tcl,$(TILE_BUILD)/logs/3_place,)

# Timing of the saved placement, again and alone
tile-timing: $(TILE_BUILD)/3_place.odb
	$(call run_layout,$(TILE_FLOW)/timing.tcl,$(TILE_BUILD)/logs/3_place_timing,)

# Each corner's timing view is written from the final tile in a session of
# its own, and the slow corner's session writes the abstract too.
$(TILE_VIEWS)/rxd_tile.lef: $(TILE_VIEWS)/rxd_tile_ss.lib

$(STAMPS)/rxd_tile.views.md5: $(TILE_BUILD)/6_final.odb constraints/rxd_tile_func.sdc \
    $(FLOW_COMMON) $(TILE_FLOW)/setup.tcl $(TILE_FLOW)/views.tcl

$(TILE_VIEWS)/rxd_tile_%.lib: $(STAMPS)/rxd_tile.views.md5
	$(call run_layout,$(TILE_FLOW)/views.tcl,$(TILE_BUILD)/logs/7_views_$*,VIEW_CORNER=$(shell echo $* | tr a-z A-Z))

# ----------------------------------------------------------------------------
# rxd_tile clock tree, routing and GDS
# ----------------------------------------------------------------------------

.PHONY: tile-cts tile-route tile-final

KIT_DIR        := $(FLOW_HOME)/platforms/asap7
KIT_LYT        := $(KIT_DIR)/KLayout/asap7.lyt
KIT_LEFS       := $(KIT_DIR)/lef/asap7_tech_1x_201209.lef \
                  $(foreach vt,R L SL,$(KIT_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
KIT_GDS        := $(foreach vt,R L SL,$(KIT_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
KLAYOUT_PYTHON ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)
TILE_CLOSING   := flow/common/closing.tcl

tile-cts: $(TILE_BUILD)/4_cts.odb
tile-route: $(TILE_BUILD)/5_route.odb
tile-final: $(TILE_BUILD)/6_final.gds

# The tree's and the final tile's clock and slack figures are also written
# at SS, TT and FF, one corner a session.
$(TILE_BUILD)/4_cts.odb: $(TILE_BUILD)/3_place.odb $(TILE_CLOSING) $(TILE_FLOW)/cts.tcl \
    $(TILE_FLOW)/report.tcl
	$(call run_layout,$(TILE_FLOW)/cts.tcl,$(TILE_BUILD)/logs/4_cts,)
	$(call run_layout,$(TILE_FLOW)/report.tcl,$(TILE_BUILD)/logs/4_cts_ss,REPORT_STAGE=4_cts REPORT_CORNER=SS)
	$(call run_layout,$(TILE_FLOW)/report.tcl,$(TILE_BUILD)/logs/4_cts_tt,REPORT_STAGE=4_cts REPORT_CORNER=TT)
	$(call run_layout,$(TILE_FLOW)/report.tcl,$(TILE_BUILD)/logs/4_cts_ff,REPORT_STAGE=4_cts REPORT_CORNER=FF)

$(TILE_BUILD)/5_1_grt.odb: $(TILE_BUILD)/4_cts.odb $(TILE_CLOSING) $(TILE_FLOW)/global_route.tcl
	$(call run_layout,$(TILE_FLOW)/global_route.tcl,$(TILE_BUILD)/logs/5_1_grt,)

$(TILE_BUILD)/5_route.odb: $(TILE_BUILD)/5_1_grt.odb $(TILE_CLOSING) $(TILE_FLOW)/route.tcl
	$(call run_layout,$(TILE_FLOW)/route.tcl,$(TILE_BUILD)/logs/5_route,)

$(TILE_BUILD)/5_2_eco.odb: $(TILE_BUILD)/5_route.odb $(TILE_CLOSING) $(TILE_FLOW)/eco.tcl
	$(call run_layout,$(TILE_FLOW)/eco.tcl,$(TILE_BUILD)/logs/5_2_eco,)

$(TILE_BUILD)/6_final.odb: $(TILE_BUILD)/5_2_eco.odb $(TILE_CLOSING) $(TILE_FLOW)/final.tcl \
    $(TILE_FLOW)/report.tcl
	$(call run_layout,$(TILE_FLOW)/final.tcl,$(TILE_BUILD)/logs/6_final,)
	$(call run_layout,$(TILE_FLOW)/report.tcl,$(TILE_BUILD)/logs/6_final_ss,REPORT_STAGE=6_final REPORT_CORNER=SS)
	$(call run_layout,$(TILE_FLOW)/report.tcl,$(TILE_BUILD)/logs/6_final_tt,REPORT_STAGE=6_final REPORT_CORNER=TT)
	$(call run_layout,$(TILE_FLOW)/report.tcl,$(TILE_BUILD)/logs/6_final_ff,REPORT_STAGE=6_final REPORT_CORNER=FF)

# The kit's cell layouts are merged into the final DEF by KLayout, with the
# platform's layer map.
$(TILE_BUILD)/6_final.gds: $(TILE_BUILD)/6_final.odb flow/gds/merge.py
	$(TIMER) -o $(TILE_BUILD)/logs/6_gds.time $(KLAYOUT_PYTHON) flow/gds/merge.py \
	  --def $(TILE_BUILD)/6_final.def --top rxd_tile --lyt $(KIT_LYT) \
	  $(addprefix --lef ,$(KIT_LEFS)) $(addprefix --gds ,$(KIT_GDS)) --out $@ \
	  > $(TILE_BUILD)/logs/6_gds.log 2>&1 || { tail -20 $(TILE_BUILD)/logs/6_gds.log; rm -f $@; exit 1; }
	@cat $(TILE_BUILD)/logs/6_gds.time

pictures: doc/images/rxd_tile_routed.png

doc/images/rxd_tile_routed.png: $(TILE_BUILD)/6_final.odb flow/common/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(TILE_BUILD)/6_final.def PICTURE_PNG=$@ \
	  PICTURE_WIDTH=320 $(VIEWER) -no_init -no_splash -exit flow/common/picture.tcl \
	  > $(TILE_BUILD)/logs/picture_routed.log 2>&1 || { tail -20 $(TILE_BUILD)/logs/picture_routed.log; exit 1; }

# ----------------------------------------------------------------------------
# rxd_top
# ----------------------------------------------------------------------------

TOP_BUILD := build/rxd_top
TOP_FLOW  := flow/rxd_top

top-floorplan: $(TOP_BUILD)/2_floorplan.odb
top-place: $(TOP_BUILD)/3_place.odb

$(STAMPS)/rxd_top.floorplan.md5: $(TOP_BUILD)/1_synth.v constraints/rxd_top_func.sdc \
    $(TILE_VIEWS)/rxd_tile.lef $(TILE_VIEWS)/rxd_tile_ss.lib $(FLOW_COMMON) \
    flow/scan/swap.tcl $(TOP_FLOW)/setup.tcl $(TOP_FLOW)/floorplan.tcl \
    $(TOP_FLOW)/pins.tcl $(TOP_FLOW)/pdn.tcl $(TOP_FLOW)/zones.tcl

$(TOP_BUILD)/2_floorplan.odb: $(STAMPS)/rxd_top.floorplan.md5
	$(call run_layout,$(TOP_FLOW)/floorplan.tcl,$(TOP_BUILD)/logs/2_floorplan,)

$(STAMPS)/rxd_top.place.md5: $(TOP_BUILD)/2_floorplan.odb constraints/rxd_top_func.sdc \
    $(TILE_VIEWS)/rxd_tile_ss.lib $(FLOW_COMMON) $(SCAN_SCRIPTS) $(TOP_FLOW)/setup.tcl \
    $(TOP_FLOW)/place.tcl

$(TOP_BUILD)/3_place.odb: $(STAMPS)/rxd_top.place.md5
	$(call run_layout,$(TOP_FLOW)/place.tcl,$(TOP_BUILD)/logs/3_place,)

top-timing: $(TOP_BUILD)/3_place.odb
	$(call run_layout,$(TOP_FLOW)/timing.tcl,$(TOP_BUILD)/logs/3_place_timing,)

# ----------------------------------------------------------------------------
# rxd_top clock tree, routing and GDS
# ----------------------------------------------------------------------------

.PHONY: top-cts top-route top-final

TOP_CLOSING := flow/common/closing.tcl flow/rxd_top/tree.tcl tools/layout_hooks.tcl
TOP_VIEWS   := $(TILE_VIEWS)/rxd_tile.lef $(TILE_LIBS_V)
TOP_STAGES  := $(addprefix $(TOP_BUILD)/,4_cts.odb 5_1_grt.odb 5_route.odb 5_2_eco.odb 6_final.odb)

top-cts: $(TOP_BUILD)/4_cts.odb
top-route: $(TOP_BUILD)/5_route.odb
top-final: $(TOP_BUILD)/6_final.gds doc/images/rxd_top_routed.png

$(TOP_STAGES): private PNR_THREADS := 6

# The tree's and the final top's clock and slack figures are also written
# at SS, TT and FF, one corner a session, with the tiles' registers counted
# through the tree latency of the tile's view.
$(TOP_BUILD)/4_cts.odb: $(TOP_BUILD)/3_place.odb $(TOP_VIEWS) $(TOP_CLOSING) \
    $(SCAN_SCRIPTS) $(TOP_FLOW)/cts.tcl $(TOP_FLOW)/report.tcl
	$(call run_layout,$(TOP_FLOW)/cts.tcl,$(TOP_BUILD)/logs/4_cts,)
	$(call run_layout,$(TOP_FLOW)/report.tcl,$(TOP_BUILD)/logs/4_cts_ss,REPORT_STAGE=4_cts REPORT_CORNER=SS)
	$(call run_layout,$(TOP_FLOW)/report.tcl,$(TOP_BUILD)/logs/4_cts_tt,REPORT_STAGE=4_cts REPORT_CORNER=TT)
	$(call run_layout,$(TOP_FLOW)/report.tcl,$(TOP_BUILD)/logs/4_cts_ff,REPORT_STAGE=4_cts REPORT_CORNER=FF)

$(TOP_BUILD)/5_1_grt.odb: $(TOP_BUILD)/4_cts.odb $(TOP_CLOSING) $(TOP_FLOW)/global_route.tcl
	$(call run_layout,$(TOP_FLOW)/global_route.tcl,$(TOP_BUILD)/logs/5_1_grt,)

$(TOP_BUILD)/5_route.odb: $(TOP_BUILD)/5_1_grt.odb $(TOP_CLOSING) $(TOP_FLOW)/route.tcl
	$(call run_layout,$(TOP_FLOW)/route.tcl,$(TOP_BUILD)/logs/5_route,)

# The routed top is repaired once more on its extracted wires.
$(TOP_BUILD)/5_2_eco.odb: $(TOP_BUILD)/5_route.odb $(TOP_CLOSING) $(TOP_FLOW)/eco.tcl
	$(call run_layout,$(TOP_FLOW)/eco.tcl,$(TOP_BUILD)/logs/5_2_eco,)

$(TOP_BUILD)/6_final.odb: $(TOP_BUILD)/5_2_eco.odb $(TOP_CLOSING) $(TOP_FLOW)/final.tcl \
    $(TOP_FLOW)/report.tcl
	$(call run_layout,$(TOP_FLOW)/final.tcl,$(TOP_BUILD)/logs/6_final,)
	$(call run_layout,$(TOP_FLOW)/report.tcl,$(TOP_BUILD)/logs/6_final_ss,REPORT_STAGE=6_final REPORT_CORNER=SS)
	$(call run_layout,$(TOP_FLOW)/report.tcl,$(TOP_BUILD)/logs/6_final_tt,REPORT_STAGE=6_final REPORT_CORNER=TT)
	$(call run_layout,$(TOP_FLOW)/report.tcl,$(TOP_BUILD)/logs/6_final_ff,REPORT_STAGE=6_final REPORT_CORNER=FF)

# The tiles' own GDS fills their abstracts in the top's.
$(TOP_BUILD)/6_final.gds: $(TOP_BUILD)/6_final.odb $(TILE_BUILD)/6_final.gds \
    $(TILE_VIEWS)/rxd_tile.lef flow/gds/merge.py
	$(TIMER) -o $(TOP_BUILD)/logs/6_gds.time $(KLAYOUT_PYTHON) flow/gds/merge.py \
	  --def $(TOP_BUILD)/6_final.def --top rxd_top --lyt $(KIT_LYT) \
	  $(addprefix --lef ,$(KIT_LEFS) $(TILE_VIEWS)/rxd_tile.lef) $(addprefix --gds ,$(KIT_GDS)) \
	  --block $(TILE_BUILD)/6_final.gds --out $@ \
	  > $(TOP_BUILD)/logs/6_gds.log 2>&1 || { tail -20 $(TOP_BUILD)/logs/6_gds.log; rm -f $@; exit 1; }
	@cat $(TOP_BUILD)/logs/6_gds.time

# ----------------------------------------------------------------------------
# rxd_top views
# ----------------------------------------------------------------------------

.PHONY: top-views

TOP_VIEWS_DIR := $(TOP_BUILD)/views
TOP_LIBS_V    := $(TOP_VIEWS_DIR)/rxd_top_ss.lib $(TOP_VIEWS_DIR)/rxd_top_tt.lib \
                 $(TOP_VIEWS_DIR)/rxd_top_ff.lib

top-views: $(TOP_VIEWS_DIR)/rxd_top.lef $(TOP_LIBS_V)

# As for the tile, a session a corner, and the abstract from the slow one.
$(TOP_VIEWS_DIR)/rxd_top.lef: $(TOP_VIEWS_DIR)/rxd_top_ss.lib

$(STAMPS)/rxd_top.views.md5: $(TOP_BUILD)/6_final.odb constraints/rxd_top_func.sdc $(TILE_LIBS_V) \
    $(FLOW_COMMON) flow/common/closing.tcl $(TOP_FLOW)/setup.tcl $(TOP_FLOW)/views.tcl

$(TOP_VIEWS_DIR)/rxd_top_%.lib: $(STAMPS)/rxd_top.views.md5
	$(call run_layout,$(TOP_FLOW)/views.tcl,$(TOP_BUILD)/logs/7_views_$*,VIEW_CORNER=$(shell echo $* | tr a-z A-Z))

pictures: doc/images/rxd_top_routed.png

doc/images/rxd_top_routed.png: $(TOP_BUILD)/6_final.odb flow/common/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(TOP_BUILD)/6_final.def PICTURE_PNG=$@ \
	  PICTURE_LEFS=$(TILE_VIEWS)/rxd_tile.lef PICTURE_WIDTH=420 \
	  $(VIEWER) -no_init -no_splash -exit flow/common/picture.tcl \
	  > $(TOP_BUILD)/logs/picture_routed.log 2>&1 || { tail -20 $(TOP_BUILD)/logs/picture_routed.log; exit 1; }

# ----------------------------------------------------------------------------
# Pictures and floorplan check
# ----------------------------------------------------------------------------

pictures: doc/images/rxd_tile.png doc/images/rxd_top.png

doc/images/rxd_tile.png: $(TILE_BUILD)/3_place.odb flow/common/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(TILE_BUILD)/3_place.def PICTURE_PNG=$@ \
	  PICTURE_WIDTH=320 $(VIEWER) -no_init -no_splash -exit flow/common/picture.tcl \
	  > $(TILE_BUILD)/logs/picture.log 2>&1 || { tail -20 $(TILE_BUILD)/logs/picture.log; exit 1; }

doc/images/rxd_top.png: $(TOP_BUILD)/3_place.odb flow/common/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(TOP_BUILD)/3_place.def PICTURE_PNG=$@ \
	  PICTURE_LEFS=$(TILE_VIEWS)/rxd_tile.lef PICTURE_WIDTH=420 \
	  $(VIEWER) -no_init -no_splash -exit flow/common/picture.tcl \
	  > $(TOP_BUILD)/logs/picture.log 2>&1 || { tail -20 $(TOP_BUILD)/logs/picture.log; exit 1; }

check-floorplan: check-floorplan-tile check-floorplan-top

check-floorplan-tile:
	$(PYTHON) scripts/check_floorplan.py rxd_tile

check-floorplan-top:
	$(PYTHON) scripts/check_floorplan.py rxd_top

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

$(TILE_BUILD)/2_floorplan.odb: $(TILE_BUILD)/1_synth.v constraints/rxd_tile_func.sdc \
    $(FLOW_COMMON) flow/scan/swap.tcl $(TILE_FLOW)/setup.tcl $(TILE_FLOW)/floorplan.tcl \
    $(TILE_FLOW)/pins.tcl $(TILE_FLOW)/pdn.tcl
	$(call run_layout,$(TILE_FLOW)/floorplan.tcl,$(TILE_BUILD)/logs/2_floorplan,)

$(TILE_BUILD)/3_place.odb: $(TILE_BUILD)/2_floorplan.odb $(SCAN_SCRIPTS) \
    $(TILE_FLOW)/place.tcl
	$(call run_layout,$(TILE_FLOW)/place.tcl,$(TILE_BUILD)/logs/3_place,)

# Timing of the saved placement, again and alone
tile-timing: $(TILE_BUILD)/3_place.odb
	$(call run_layout,$(TILE_FLOW)/timing.tcl,$(TILE_BUILD)/logs/3_place_timing,)

# Each corner's timing view is written in a session of its own, and the
# slow corner's session writes the abstract too.
$(TILE_VIEWS)/rxd_tile.lef: $(TILE_VIEWS)/rxd_tile_ss.lib

$(TILE_VIEWS)/rxd_tile_%.lib: $(TILE_BUILD)/3_place.odb $(TILE_FLOW)/views.tcl
	$(call run_layout,$(TILE_FLOW)/views.tcl,$(TILE_BUILD)/logs/4_views_$*,VIEW_CORNER=$(shell echo $* | tr a-z A-Z))

# ----------------------------------------------------------------------------
# rxd_top
# ----------------------------------------------------------------------------

TOP_BUILD := build/rxd_top
TOP_FLOW  := flow/rxd_top

top-floorplan: $(TOP_BUILD)/2_floorplan.odb
top-place: $(TOP_BUILD)/3_place.odb

$(TOP_BUILD)/2_floorplan.odb: $(TOP_BUILD)/1_synth.v constraints/rxd_top_func.sdc \
    $(TILE_VIEWS)/rxd_tile.lef $(TILE_VIEWS)/rxd_tile_ss.lib $(FLOW_COMMON) \
    flow/scan/swap.tcl $(TOP_FLOW)/setup.tcl $(TOP_FLOW)/floorplan.tcl \
    $(TOP_FLOW)/pins.tcl $(TOP_FLOW)/pdn.tcl $(TOP_FLOW)/zones.tcl
	$(call run_layout,$(TOP_FLOW)/floorplan.tcl,$(TOP_BUILD)/logs/2_floorplan,)

$(TOP_BUILD)/3_place.odb: $(TOP_BUILD)/2_floorplan.odb $(SCAN_SCRIPTS) \
    $(TOP_FLOW)/place.tcl
	$(call run_layout,$(TOP_FLOW)/place.tcl,$(TOP_BUILD)/logs/3_place,)

top-timing: $(TOP_BUILD)/3_place.odb
	$(call run_layout,$(TOP_FLOW)/timing.tcl,$(TOP_BUILD)/logs/3_place_timing,)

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

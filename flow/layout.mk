# ============================================================================
# layout.mk : layout stages of rr_tile and rr_core
# ============================================================================

# The stage scripts keep their databases under build/. The netlists come from
# wherever synthesis wrote them.
TILE_LAYOUT   = build/rr_tile/layout
CORE_LAYOUT   = build/rr_core/layout
TILE_ABSTRACT = $(TILE_LAYOUT)/abstract
TILE_NETLIST ?= build/rr_tile/synth/rr_tile.v
CORE_NETLIST ?= build/rr_core/synth/rr_core.v

VIEW_RUN = QT_QPA_PLATFORM=offscreen openroad -exit -no_splash -threads 4

# ----------------------------------------------------------------------------
# rr_tile
# ----------------------------------------------------------------------------
TILE_SCRIPTS = flow/rr_tile/settings.tcl flow/rr_tile/load.tcl constraints/rr_tile.sdc

$(TILE_LAYOUT)/1_floorplan.odb: $(TILE_NETLIST)
$(TILE_LAYOUT)/1_floorplan.odb: export LAYOUT_NETLIST = $(TILE_NETLIST)
$(TILE_LAYOUT)/2_pins.odb:      $(TILE_LAYOUT)/1_floorplan.odb
$(TILE_LAYOUT)/4_pdn.odb:       $(TILE_LAYOUT)/2_pins.odb
$(TILE_LAYOUT)/5_scan_swap.odb: $(TILE_LAYOUT)/4_pdn.odb
$(TILE_LAYOUT)/6_place.odb:     $(TILE_LAYOUT)/5_scan_swap.odb

$(TILE_LAYOUT)/%.odb: flow/rr_tile/%.tcl $(TILE_SCRIPTS)
	@mkdir -p $(@D)
	$(LAYOUT_RUN) $<

TILE_VIEWS = $(TILE_ABSTRACT)/rr_tile.lef $(foreach corner,slow typ fast,$(TILE_ABSTRACT)/rr_tile_$(corner).lib)

$(TILE_ABSTRACT)/rr_tile_%.lib: $(TILE_LAYOUT)/6_place.odb flow/rr_tile/7_abstract.tcl $(TILE_SCRIPTS)
	@mkdir -p $(@D)
	LAYOUT_CORNER=$* $(LAYOUT_RUN) flow/rr_tile/7_abstract.tcl

$(TILE_ABSTRACT)/rr_tile.lef: $(TILE_ABSTRACT)/rr_tile_slow.lib

# ----------------------------------------------------------------------------
# rr_core
# ----------------------------------------------------------------------------
CORE_SCRIPTS = flow/rr_core/settings.tcl flow/rr_core/load.tcl constraints/rr_core.sdc \
               $(TILE_ABSTRACT)/rr_tile.lef $(TILE_ABSTRACT)/rr_tile_slow.lib

$(CORE_LAYOUT)/1_floorplan.odb: $(CORE_NETLIST)
$(CORE_LAYOUT)/1_floorplan.odb: export LAYOUT_NETLIST = $(CORE_NETLIST)
$(CORE_LAYOUT)/2_pins.odb:      $(CORE_LAYOUT)/1_floorplan.odb
$(CORE_LAYOUT)/3_macros.odb:    $(CORE_LAYOUT)/2_pins.odb
$(CORE_LAYOUT)/4_pdn.odb:       $(CORE_LAYOUT)/3_macros.odb
$(CORE_LAYOUT)/5_scan_swap.odb: $(CORE_LAYOUT)/4_pdn.odb
$(CORE_LAYOUT)/6_place.odb:     $(CORE_LAYOUT)/5_scan_swap.odb

$(CORE_LAYOUT)/%.odb: flow/rr_core/%.tcl $(CORE_SCRIPTS)
	@mkdir -p $(@D)
	$(LAYOUT_RUN) $<

# ----------------------------------------------------------------------------
# Floorplan check and pictures
# ----------------------------------------------------------------------------
$(TILE_LAYOUT)/check_floorplan.txt: $(TILE_LAYOUT)/6_place.odb flow/check_floorplan.tcl
	LAYOUT_LEVEL=rr_tile $(VIEW_RUN) flow/check_floorplan.tcl > $@.tmp 2>&1 \
	  || { cat $@.tmp; exit 1; }
	mv $@.tmp $@

$(CORE_LAYOUT)/check_floorplan.txt: $(CORE_LAYOUT)/6_place.odb flow/check_floorplan.tcl
	LAYOUT_LEVEL=rr_core $(VIEW_RUN) flow/check_floorplan.tcl > $@.tmp 2>&1 \
	  || { cat $@.tmp; exit 1; }
	mv $@.tmp $@

doc/images/rr_tile_placed.png: $(TILE_LAYOUT)/6_place.odb flow/picture.tcl
	@mkdir -p $(@D)
	LAYOUT_LEVEL=rr_tile $(VIEW_RUN) flow/picture.tcl

doc/images/rr_core_placed.png: $(CORE_LAYOUT)/6_place.odb flow/picture.tcl
	@mkdir -p $(@D)
	LAYOUT_LEVEL=rr_core $(VIEW_RUN) flow/picture.tcl

.PHONY: tile-place tile-abstract core-place layout-check layout-pictures
tile-place:      $(TILE_LAYOUT)/6_place.odb
tile-abstract:   $(TILE_VIEWS)
core-place:      $(CORE_LAYOUT)/6_place.odb
layout-check:    $(TILE_LAYOUT)/check_floorplan.txt $(CORE_LAYOUT)/check_floorplan.txt
layout-pictures: doc/images/rr_tile_placed.png doc/images/rr_core_placed.png

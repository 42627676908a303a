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
ASAP7        = $(FLOW_HOME)/platforms/asap7
PYTHON_EXE  ?= python3

$(TILE_LAYOUT)/1_floorplan.odb:   $(TILE_NETLIST)
$(TILE_LAYOUT)/1_floorplan.odb:   export LAYOUT_NETLIST = $(TILE_NETLIST)
$(TILE_LAYOUT)/2_pins.odb:        $(TILE_LAYOUT)/1_floorplan.odb
$(TILE_LAYOUT)/4_pdn.odb:         $(TILE_LAYOUT)/2_pins.odb
$(TILE_LAYOUT)/5_scan_swap.odb:   $(TILE_LAYOUT)/4_pdn.odb
$(TILE_LAYOUT)/6_place.odb:       $(TILE_LAYOUT)/5_scan_swap.odb
$(TILE_LAYOUT)/7_scan_stitch.odb: $(TILE_LAYOUT)/6_place.odb
$(TILE_LAYOUT)/8_cts.odb:         $(TILE_LAYOUT)/7_scan_stitch.odb
$(TILE_LAYOUT)/9_route.odb:       $(TILE_LAYOUT)/8_cts.odb
$(TILE_LAYOUT)/10_eco.odb:        $(TILE_LAYOUT)/9_route.odb

$(TILE_LAYOUT)/%.odb: flow/rr_tile/%.tcl $(TILE_SCRIPTS)
	@mkdir -p $(@D)
	$(LAYOUT_RUN) $<

# The chain report is written by the stitch stage.
$(TILE_LAYOUT)/reports/scan_chains.txt: $(TILE_LAYOUT)/7_scan_stitch.odb

# ----------------------------------------------------------------------------
# rr_tile final database, GDS and hand-off views
# ----------------------------------------------------------------------------
$(TILE_LAYOUT)/final.odb: $(TILE_LAYOUT)/10_eco.odb flow/rr_tile/11_final.tcl $(TILE_SCRIPTS)
	$(LAYOUT_RUN) flow/rr_tile/11_final.tcl

$(TILE_LAYOUT)/final.def $(TILE_LAYOUT)/final.v: $(TILE_LAYOUT)/final.odb

TILE_CELL_LEFS = $(ASAP7)/lef/asap7_tech_1x_201209.lef \
                 $(foreach vt,L R SL,$(ASAP7)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
TILE_CELL_GDS  = $(foreach vt,L R SL,$(ASAP7)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(TILE_LAYOUT)/final.gds: $(TILE_LAYOUT)/final.def flow/common/gds_merge.py
	$(PYTHON_EXE) flow/common/gds_merge.py --def $< --tech $(ASAP7)/KLayout/asap7.lyt \
	  $(addprefix --lef ,$(TILE_CELL_LEFS)) $(addprefix --gds ,$(TILE_CELL_GDS)) \
	  --top rr_tile --out $@.tmp > $(TILE_LAYOUT)/final_gds.log 2>&1 \
	  || { cat $(TILE_LAYOUT)/final_gds.log; exit 1; }
	mv $@.tmp $@

TILE_CORNERS = slow typ fast
TILE_VIEWS   = $(TILE_ABSTRACT)/rr_tile.lef \
               $(foreach corner,$(TILE_CORNERS),$(TILE_ABSTRACT)/rr_tile_$(corner).lib)

$(TILE_ABSTRACT)/rr_tile_%.lib: $(TILE_LAYOUT)/final.odb flow/rr_tile/12_abstract.tcl $(TILE_SCRIPTS)
	@mkdir -p $(@D)
	LAYOUT_CORNER=$* $(LAYOUT_RUN) flow/rr_tile/12_abstract.tcl

$(TILE_ABSTRACT)/rr_tile_%.spef: $(TILE_ABSTRACT)/rr_tile_%.lib
$(TILE_ABSTRACT)/rr_tile.lef $(TILE_ABSTRACT)/rr_tile.v $(TILE_ABSTRACT)/rr_tile.sdc: \
  $(TILE_ABSTRACT)/rr_tile_slow.lib

# ----------------------------------------------------------------------------
# rr_tile clock check and picture
# ----------------------------------------------------------------------------
CLOCK_CHECK_CORNERS = slow fast

$(TILE_LAYOUT)/reports/clock_check.txt: $(TILE_LAYOUT)/final.def flow/rr_tile/check_clock.tcl \
  $(foreach corner,$(CLOCK_CHECK_CORNERS),$(TILE_ABSTRACT)/rr_tile_$(corner).spef)
	@rm -f $@.tmp
	for corner in $(CLOCK_CHECK_CORNERS); do \
	  CLOCK_CORNER=$$corner $(VIEW_RUN) flow/rr_tile/check_clock.tcl >> $@.tmp 2>&1 \
	    || { cat $@.tmp; exit 1; }; \
	done
	grep -E "^(PASS|FAIL) " $@.tmp
	mv $@.tmp $@

doc/images/rr_tile_routed.png: $(TILE_LAYOUT)/final.def flow/common/routed_picture.tcl
	@mkdir -p $(@D)
	LAYOUT_LEVEL=rr_tile $(VIEW_RUN) flow/common/routed_picture.tcl

.PHONY: tile-place tile-route tile-final tile-gds tile-abstract tile-clock-check tile-picture
tile-place:       $(TILE_LAYOUT)/6_place.odb
tile-route:       $(TILE_LAYOUT)/9_route.odb
tile-final:       $(TILE_LAYOUT)/final.odb $(TILE_LAYOUT)/final.gds $(TILE_VIEWS)
tile-gds:         $(TILE_LAYOUT)/final.gds
tile-abstract:    $(TILE_VIEWS)
tile-clock-check: $(TILE_LAYOUT)/reports/clock_check.txt
tile-picture:     doc/images/rr_tile_routed.png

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
$(CORE_LAYOUT)/7_scan_stitch.odb: $(CORE_LAYOUT)/6_place.odb flow/common/scan.tcl flow/common/clock_balance.tcl
$(CORE_LAYOUT)/8_cts.odb:       $(CORE_LAYOUT)/7_scan_stitch.odb flow/common/clock_balance.tcl
$(CORE_LAYOUT)/9_route.odb:     $(CORE_LAYOUT)/8_cts.odb flow/common/clock_balance.tcl
$(CORE_LAYOUT)/10_eco.odb:      $(CORE_LAYOUT)/9_route.odb

$(CORE_LAYOUT)/%.odb: flow/rr_core/%.tcl $(CORE_SCRIPTS)
	@mkdir -p $(@D)
	$(LAYOUT_RUN) $<

# The chain report is written by the stitch stage.
$(CORE_LAYOUT)/reports/scan_chains.txt: $(CORE_LAYOUT)/7_scan_stitch.odb

# ----------------------------------------------------------------------------
# rr_core final database, GDS and hand-off views
# ----------------------------------------------------------------------------
CORE_VIEWS_DIR = $(CORE_LAYOUT)/views

$(CORE_LAYOUT)/final.odb: $(CORE_LAYOUT)/10_eco.odb flow/rr_core/11_final.tcl $(CORE_SCRIPTS)
	$(LAYOUT_RUN) flow/rr_core/11_final.tcl

$(CORE_LAYOUT)/final.def $(CORE_LAYOUT)/final.v $(CORE_LAYOUT)/final.spef: $(CORE_LAYOUT)/final.odb

# The tile's own GDS goes in beside the cells, and its LEF is named by its
# full path, because relative paths count from the DEF's folder. The platform
# ships no layout of the SRAMs, which stay empty cells.
CORE_CELL_LEFS = $(TILE_CELL_LEFS) $(ASAP7)/lef/fakeram_256x128.lef $(ASAP7)/lef/fakeram_256x64.lef \
                 $(abspath $(TILE_ABSTRACT)/rr_tile.lef)
CORE_CELL_GDS  = $(TILE_CELL_GDS) $(TILE_LAYOUT)/final.gds
CORE_EMPTY     = fakeram_256x128 fakeram_256x64

$(CORE_LAYOUT)/final.gds: $(CORE_LAYOUT)/final.def $(TILE_LAYOUT)/final.gds flow/common/gds_merge.py
	$(PYTHON_EXE) flow/common/gds_merge.py --def $< --tech $(ASAP7)/KLayout/asap7.lyt \
	  $(addprefix --lef ,$(CORE_CELL_LEFS)) $(addprefix --gds ,$(CORE_CELL_GDS)) \
	  $(addprefix --empty ,$(CORE_EMPTY)) --top rr_core --overwrite --out $@.tmp > $(CORE_LAYOUT)/final_gds.log 2>&1 \
	  || { cat $(CORE_LAYOUT)/final_gds.log; exit 1; }
	mv $@.tmp $@

CORE_VIEWS = $(CORE_VIEWS_DIR)/rr_core.lef \
             $(foreach corner,$(TILE_CORNERS),$(CORE_VIEWS_DIR)/rr_core_$(corner).lib)

$(CORE_VIEWS_DIR)/rr_core_%.lib: $(CORE_LAYOUT)/final.odb flow/rr_core/12_views.tcl $(CORE_SCRIPTS)
	@mkdir -p $(@D)
	LAYOUT_CORNER=$* $(LAYOUT_RUN) flow/rr_core/12_views.tcl

$(CORE_VIEWS_DIR)/rr_core_%.spef: $(CORE_VIEWS_DIR)/rr_core_%.lib
$(CORE_VIEWS_DIR)/rr_core.lef $(CORE_VIEWS_DIR)/rr_core.v $(CORE_VIEWS_DIR)/rr_core.sdc: \
  $(CORE_VIEWS_DIR)/rr_core_slow.lib

# ----------------------------------------------------------------------------
# rr_core timing and clock across the hierarchy, and picture
# ----------------------------------------------------------------------------
# Both read the top's final netlist and SPEF and every tile instance's
# netlist and SPEF, at SS and FF.
HIERARCHY_INPUTS = $(CORE_LAYOUT)/final.v $(CORE_LAYOUT)/final.spef \
                   $(TILE_LAYOUT)/final.v $(TILE_ABSTRACT)/rr_tile_slow.spef $(TILE_ABSTRACT)/rr_tile_fast.spef
CORE_CHECKS = build/rr_core/checks

# The make include of the tools may name a faster timer for the flat runs.
HIERARCHY_RUN ?= $(VIEW_RUN)

$(CORE_CHECKS)/hierarchy_timing.txt: $(HIERARCHY_INPUTS) flow/check_hierarchy_timing.tcl flow/common/hierarchy.tcl
	@mkdir -p $(@D)
	@rm -f $@.tmp
	for corner in $(CLOCK_CHECK_CORNERS); do for mode in func shift; do \
	  CHECK_CORNER=$$corner CHECK_MODE=$$mode $(HIERARCHY_RUN) flow/check_hierarchy_timing.tcl >> $@.tmp 2>&1 \
	    || { grep -E "^(PASS|FAIL) " $@.tmp; exit 1; }; \
	done; done
	grep -E "^(PASS|FAIL) " $@.tmp
	mv $@.tmp $@

$(CORE_CHECKS)/clock_hierarchy.txt: $(HIERARCHY_INPUTS) flow/check_clock_hierarchy.tcl flow/common/hierarchy.tcl
	@mkdir -p $(@D)
	@rm -f $@.tmp
	for corner in $(CLOCK_CHECK_CORNERS); do \
	  CHECK_CORNER=$$corner $(HIERARCHY_RUN) flow/check_clock_hierarchy.tcl >> $@.tmp 2>&1 \
	    || { grep -E "^(PASS|FAIL) " $@.tmp; exit 1; }; \
	done
	grep -E "^(PASS|FAIL) " $@.tmp
	mv $@.tmp $@

doc/images/rr_core_routed.png: $(CORE_LAYOUT)/final.def flow/common/routed_picture.tcl
	@mkdir -p $(@D)
	LAYOUT_LEVEL=rr_core $(VIEW_RUN) flow/common/routed_picture.tcl

.PHONY: core-route core-final core-gds core-views core-checks core-picture
core-route:   $(CORE_LAYOUT)/9_route.odb
core-final:   $(CORE_LAYOUT)/final.odb $(CORE_LAYOUT)/final.gds $(CORE_VIEWS)
core-gds:     $(CORE_LAYOUT)/final.gds
core-views:   $(CORE_VIEWS)
core-checks:  $(CORE_CHECKS)/hierarchy_timing.txt $(CORE_CHECKS)/clock_hierarchy.txt
core-picture: doc/images/rr_core_routed.png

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

.PHONY: core-place layout-check layout-pictures
core-place:      $(CORE_LAYOUT)/6_place.odb
layout-check:    $(TILE_LAYOUT)/check_floorplan.txt $(CORE_LAYOUT)/check_floorplan.txt
layout-pictures: doc/images/rr_tile_placed.png doc/images/rr_core_placed.png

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
TILE_MODES   = func shift
TILE_VIEWS   = $(TILE_ABSTRACT)/rr_tile.lef \
               $(foreach corner,$(TILE_CORNERS),$(TILE_ABSTRACT)/rr_tile_$(corner).lib) \
               $(foreach mode,$(TILE_MODES),$(TILE_ABSTRACT)/rr_tile_$(mode).sdc)

$(TILE_ABSTRACT)/rr_tile_%.lib: $(TILE_LAYOUT)/final.odb flow/rr_tile/12_abstract.tcl $(TILE_SCRIPTS)
	@mkdir -p $(@D)
	LAYOUT_CORNER=$* $(LAYOUT_RUN) flow/rr_tile/12_abstract.tcl

# Each corner's SPEF is written with its Liberty. A pattern rule without a
# recipe would cancel the rule rather than name the side effect, so these
# are static rules with an empty recipe.
$(foreach corner,$(TILE_CORNERS),$(TILE_ABSTRACT)/rr_tile_$(corner).spef): \
  $(TILE_ABSTRACT)/rr_tile_%.spef: $(TILE_ABSTRACT)/rr_tile_%.lib ;
$(TILE_ABSTRACT)/rr_tile.lef $(TILE_ABSTRACT)/rr_tile.v: $(TILE_ABSTRACT)/rr_tile_slow.lib

# One SDC a mode, each in a session of its own
$(TILE_ABSTRACT)/rr_tile_%.sdc: $(TILE_LAYOUT)/final.odb flow/rr_tile/13_sdc.tcl $(TILE_SCRIPTS)
	@mkdir -p $(@D)
	LAYOUT_MODE=$* $(LAYOUT_RUN) flow/rr_tile/13_sdc.tcl

# ----------------------------------------------------------------------------
# rr_tile clock check and picture
# ----------------------------------------------------------------------------
CLOCK_CHECK_CORNERS = slow fast
TILE_CHECKS         = $(TILE_LAYOUT)/reports

# With CHECK_ONLY set, the checks read the layouts as they stand and never
# ask make to rebuild them. A missing input then fails the check.
check_inputs = $(if $(CHECK_ONLY),,$(1))

# One session of a check, appended to the target's record. A session that
# ends in error without a verdict of its own gets a FAIL line, and every
# session runs before the target fails.
define check_session
$(1) > $@.session 2>&1; status=$$?; cat $@.session >> $@.tmp; \
	if [ $$status -ne 0 ]; then failed=1; grep -q "^FAIL" $@.session \
	  || echo "FAIL  $(2): ended with status $$status and no verdict" >> $@.tmp; fi
endef

# The top's tree is balanced against this report, so the same check runs
# again into the top's checks without touching it.
TILE_CLOCK_INPUTS = $(TILE_LAYOUT)/final.def \
                    $(foreach corner,$(CLOCK_CHECK_CORNERS),$(TILE_ABSTRACT)/rr_tile_$(corner).spef)

define tile_clock_check
	@mkdir -p $(@D)
	@rm -f $@.tmp
	failed=0; for corner in $(CLOCK_CHECK_CORNERS); do \
	  $(call check_session,CLOCK_CORNER=$$corner CLOCK_DEF=$(TILE_LAYOUT)/final.def \
	    CLOCK_SPEF=$(TILE_ABSTRACT)/rr_tile_$$corner.spef CLOCK_REPORT_DIR=$(@D) \
	    $(VIEW_RUN) flow/rr_tile/check_clock.tcl,$$corner); \
	done; rm -f $@.session; grep -E "^(PASS|FAIL) " $@.tmp; test $$failed = 0
	mv $@.tmp $@
endef

$(TILE_CHECKS)/clock_check.txt: $(TILE_CLOCK_INPUTS) flow/rr_tile/check_clock.tcl flow/check_annotation.tcl \
  constraints/rr_tile.sdc
	$(tile_clock_check)

doc/images/rr_tile_routed.png: $(TILE_LAYOUT)/final.def flow/common/routed_picture.tcl
	@mkdir -p $(@D)
	LAYOUT_LEVEL=rr_tile $(VIEW_RUN) flow/common/routed_picture.tcl

.PHONY: tile-place tile-route tile-final tile-gds tile-abstract tile-clock-check tile-picture
tile-place:       $(TILE_LAYOUT)/6_place.odb
tile-route:       $(TILE_LAYOUT)/9_route.odb
tile-final:       $(TILE_LAYOUT)/final.odb $(TILE_LAYOUT)/final.gds $(TILE_VIEWS) $(TILE_CHECKS)/clock_check.txt
tile-gds:         $(TILE_LAYOUT)/final.gds
tile-abstract:    $(TILE_VIEWS)
tile-clock-check: $(TILE_CHECKS)/clock_check.txt
tile-picture:     doc/images/rr_tile_routed.png

# ----------------------------------------------------------------------------
# rr_core
# ----------------------------------------------------------------------------
CORE_SCRIPTS = flow/rr_core/settings.tcl flow/rr_core/load.tcl constraints/rr_core.sdc \
               $(TILE_ABSTRACT)/rr_tile.lef $(TILE_ABSTRACT)/rr_tile_slow.lib \
               $(TILE_CHECKS)/clock_check.txt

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
$(CORE_LAYOUT)/10_eco.odb:      $(CORE_LAYOUT)/9_route.odb flow/common/clock_balance.tcl flow/common/eco.tcl

# The router's results repeat exactly only at a fixed thread count. The top
# was closed at 6, which leaves room for a tile run beside it.
CORE_LAYOUT_THREADS = 6
$(CORE_LAYOUT)/%: private LAYOUT_THREADS = $(CORE_LAYOUT_THREADS)

$(CORE_LAYOUT)/%.odb: flow/rr_core/%.tcl $(CORE_SCRIPTS)
	@mkdir -p $(@D)
	$(LAYOUT_RUN) $<

# The chain report is written by the stitch stage.
$(CORE_LAYOUT)/reports/scan_chains.txt: $(CORE_LAYOUT)/7_scan_stitch.odb

# ----------------------------------------------------------------------------
# rr_core bump feed points
# ----------------------------------------------------------------------------
# The sign-off configuration feeds the IR analysis at the bump pads, over the
# M9 straps of the grid. The file is committed; bump-sources-check fails when
# the grid has moved since it was written.
BUMP_SOURCES = signoff/rr_core.bumps.toml

.PHONY: bump-sources bump-sources-check
bump-sources: $(CORE_LAYOUT)/4_pdn.odb flow/rr_core/bump_sources.py
	$(PYTHON_EXE) flow/rr_core/bump_sources.py $(CORE_LAYOUT)/4_pdn.def > $(BUMP_SOURCES).tmp
	mv $(BUMP_SOURCES).tmp $(BUMP_SOURCES)

bump-sources-check: $(CORE_LAYOUT)/4_pdn.odb flow/rr_core/bump_sources.py
	$(PYTHON_EXE) flow/rr_core/bump_sources.py $(CORE_LAYOUT)/4_pdn.def | cmp - $(BUMP_SOURCES) \
	  || { echo "FAIL $(BUMP_SOURCES) does not match the grid in $(CORE_LAYOUT)/4_pdn.def"; exit 1; }
	@echo "PASS $(BUMP_SOURCES) matches the grid"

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
             $(foreach corner,$(TILE_CORNERS),$(CORE_VIEWS_DIR)/rr_core_$(corner).lib) \
             $(foreach mode,$(TILE_MODES),$(CORE_VIEWS_DIR)/rr_core_$(mode).sdc)

$(CORE_VIEWS_DIR)/rr_core_%.lib: $(CORE_LAYOUT)/final.odb flow/rr_core/12_views.tcl $(CORE_SCRIPTS)
	@mkdir -p $(@D)
	LAYOUT_CORNER=$* $(LAYOUT_RUN) flow/rr_core/12_views.tcl

$(foreach corner,$(TILE_CORNERS),$(CORE_VIEWS_DIR)/rr_core_$(corner).spef): \
  $(CORE_VIEWS_DIR)/rr_core_%.spef: $(CORE_VIEWS_DIR)/rr_core_%.lib ;
$(CORE_VIEWS_DIR)/rr_core.lef $(CORE_VIEWS_DIR)/rr_core.v: $(CORE_VIEWS_DIR)/rr_core_slow.lib

$(CORE_VIEWS_DIR)/rr_core_%.sdc: $(CORE_LAYOUT)/final.odb flow/rr_core/13_sdc.tcl $(CORE_SCRIPTS)
	@mkdir -p $(@D)
	LAYOUT_MODE=$* $(LAYOUT_RUN) flow/rr_core/13_sdc.tcl

# ----------------------------------------------------------------------------
# rr_core timing and clock across the hierarchy, and picture
# ----------------------------------------------------------------------------
# Both read the top's final netlist and SPEF and every tile instance's
# netlist and SPEF, at SS and FF.
HIERARCHY_INPUTS = $(CORE_LAYOUT)/final.v $(CORE_SPEF) \
                   $(TILE_LAYOUT)/final.v $(TILE_ABSTRACT)/rr_tile_slow.spef $(TILE_ABSTRACT)/rr_tile_fast.spef
LEVEL_DEFS       = $(TILE_LAYOUT)/final.def $(CORE_LAYOUT)/final.def
CORE_CHECKS      = build/rr_core/checks

# The make include of the tools may name a faster timer for the flat runs.
HIERARCHY_RUN ?= $(VIEW_RUN)
CORE_SPEF     ?= $(CORE_LAYOUT)/final.spef
HIERARCHY_ENV  = CHECK_TOP_LAYOUT=$(CORE_LAYOUT) CHECK_TILE_LAYOUT=$(TILE_LAYOUT) CHECK_TOP_SPEF=$(CORE_SPEF) \
                 CHECK_DIR=$(CORE_CHECKS)
HIERARCHY_TCL  = flow/common/hierarchy.tcl flow/check_annotation.tcl $(CORE_CHECKS)/parasitics.txt

# The timer counts a net that crosses a tile pin as annotated when either
# side of it is, so each SPEF is first held to its own DEF.
$(CORE_CHECKS)/parasitics.txt: $(call check_inputs,$(HIERARCHY_INPUTS) $(LEVEL_DEFS)) \
  flow/check_spef_coverage.py flow/check_def.py
	@mkdir -p $(@D)
	$(PYTHON_EXE) flow/check_spef_coverage.py --level rr_tile --def $(TILE_LAYOUT)/final.def \
	  $(foreach corner,$(CLOCK_CHECK_CORNERS),--spef $(TILE_ABSTRACT)/rr_tile_$(corner).spef) > $@.tmp 2>&1; \
	status=$$?; $(PYTHON_EXE) flow/check_spef_coverage.py --level rr_core --def $(CORE_LAYOUT)/final.def \
	  --spef $(CORE_SPEF) >> $@.tmp 2>&1 || status=1; cat $@.tmp; test $$status = 0
	@mv $@.tmp $@

$(CORE_CHECKS)/hierarchy_timing.txt: $(call check_inputs,$(HIERARCHY_INPUTS)) flow/check_hierarchy_timing.tcl \
  $(HIERARCHY_TCL) constraints/rr_core.sdc
	@mkdir -p $(@D)
	@rm -f $@.tmp
	failed=0; for corner in $(CLOCK_CHECK_CORNERS); do for mode in func shift; do \
	  $(call check_session,CHECK_CORNER=$$corner CHECK_MODE=$$mode $(HIERARCHY_ENV) \
	    $(HIERARCHY_RUN) flow/check_hierarchy_timing.tcl,$$mode $$corner); \
	done; done; rm -f $@.session; grep -E "^(PASS|FAIL) " $@.tmp; test $$failed = 0
	mv $@.tmp $@

$(CORE_CHECKS)/clock_hierarchy.txt: $(call check_inputs,$(HIERARCHY_INPUTS)) flow/check_clock_hierarchy.tcl \
  $(HIERARCHY_TCL) flow/common/clock_balance.tcl constraints/rr_core.sdc
	@mkdir -p $(@D)
	@rm -f $@.tmp
	failed=0; for corner in $(CLOCK_CHECK_CORNERS); do \
	  $(call check_session,CHECK_CORNER=$$corner $(HIERARCHY_ENV) \
	    $(HIERARCHY_RUN) flow/check_clock_hierarchy.tcl,$$corner); \
	done; rm -f $@.session; grep -E "^(PASS|FAIL) " $@.tmp; test $$failed = 0
	mv $@.tmp $@

# ----------------------------------------------------------------------------
# Register file in every tile instance
# ----------------------------------------------------------------------------
$(CORE_CHECKS)/regfile.txt: $(call check_inputs,$(HIERARCHY_INPUTS)) flow/check_regfile.tcl \
  $(HIERARCHY_TCL) constraints/rr_core.sdc
	@mkdir -p $(@D)
	@rm -f $@.tmp
	failed=0; for corner in $(CLOCK_CHECK_CORNERS); do \
	  $(call check_session,CHECK_CORNER=$$corner CHECK_LANES=$(LANES) $(HIERARCHY_ENV) \
	    $(HIERARCHY_RUN) flow/check_regfile.tcl,$$corner); \
	done; rm -f $@.session; grep -E "^(PASS|FAIL) " $@.tmp; test $$failed = 0
	mv $@.tmp $@

# ----------------------------------------------------------------------------
# Utilization, tile channels, SLVT share and IR drop over the levels
# ----------------------------------------------------------------------------
CHECK_LEFS = $(ASAP7)/lef/asap7_tech_1x_201209.lef \
             $(foreach vt,L R SL,$(ASAP7)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
             $(ASAP7)/lef/fakeram_256x128.lef $(ASAP7)/lef/fakeram_256x64.lef \
             $(TILE_ABSTRACT)/rr_tile.lef

TILE_SIGNOFF_REPORT ?= build/signoff/rr_tile/report.json
CORE_SIGNOFF_REPORT ?= build/signoff/rr_core/report.json
CHANNEL_LIMIT_UM    ?= 10
SLVT_LIMIT_PCT      ?= 28
IR_LIMIT_PCT        ?= 3

define python_check
	@mkdir -p $(@D)
	$(PYTHON_EXE) $(1) > $@.tmp 2>&1 || { cat $@.tmp; exit 1; }
	@cat $@.tmp
	@mv $@.tmp $@
endef

$(CORE_CHECKS)/utilization.txt: $(call check_inputs,$(LEVEL_DEFS) $(TILE_ABSTRACT)/rr_tile.lef) \
  flow/check_utilization.py flow/check_def.py doc/plan.rst
	$(call python_check,flow/check_utilization.py --tile-def $(TILE_LAYOUT)/final.def \
	  --core-def $(CORE_LAYOUT)/final.def $(addprefix --lef ,$(CHECK_LEFS)) --plan doc/plan.rst)

$(CORE_CHECKS)/channels.txt: $(call check_inputs,$(CORE_LAYOUT)/final.def $(TILE_ABSTRACT)/rr_tile.lef) \
  flow/check_channels.py flow/check_def.py
	$(call python_check,flow/check_channels.py --def $(CORE_LAYOUT)/final.def \
	  --lef $(TILE_ABSTRACT)/rr_tile.lef --limit $(CHANNEL_LIMIT_UM))

$(CORE_CHECKS)/slvt.txt: $(call check_inputs,$(LEVEL_DEFS) $(TILE_ABSTRACT)/rr_tile.lef) \
  flow/check_slvt.py flow/check_def.py
	$(call python_check,flow/check_slvt.py --tile-def $(TILE_LAYOUT)/final.def \
	  --core-def $(CORE_LAYOUT)/final.def $(addprefix --lef ,$(CHECK_LEFS)) --limit $(SLVT_LIMIT_PCT))

# Each report must have been made from the layout that is checked.
$(CORE_CHECKS)/ir_sum.txt: $(call check_inputs,$(LEVEL_DEFS)) flow/check_ir_sum.py flow/check_def.py
	$(call python_check,flow/check_ir_sum.py --tile-report $(TILE_SIGNOFF_REPORT) \
	  --core-report $(CORE_SIGNOFF_REPORT) --tile-def $(TILE_LAYOUT)/final.def \
	  --core-def $(CORE_LAYOUT)/final.def --limit $(IR_LIMIT_PCT))

# ----------------------------------------------------------------------------
# Scan ports: the premises of their func-mode false paths (plan, section 12.1)
# ----------------------------------------------------------------------------
SCAN_PORT_NETLISTS = $(TILE_LAYOUT)/final.v $(CORE_LAYOUT)/final.v

$(CORE_CHECKS)/scan_ports.txt: $(call check_inputs,$(SCAN_PORT_NETLISTS)) flow/check_scan_ports.py flow/check_def.py
	$(call python_check,flow/check_scan_ports.py $(addprefix --lef ,$(CHECK_LEFS)) \
	  --tile $(TILE_LAYOUT)/final.v --core $(CORE_LAYOUT)/final.v)

# The same check on three broken copies of the tile netlist, each of which
# must fail on the premise that it breaks.
$(CORE_CHECKS)/scan_ports_broken.txt: $(call check_inputs,$(SCAN_PORT_NETLISTS)) flow/check_scan_ports.py \
  flow/check_scan_ports_bad.py flow/check_def.py
	$(call python_check,flow/check_scan_ports_bad.py $(addprefix --lef ,$(CHECK_LEFS)) \
	  --tile $(TILE_LAYOUT)/final.v --core $(CORE_LAYOUT)/final.v --dir $(CORE_CHECKS)/scan_ports_broken)

.PHONY: scan-ports
scan-ports: $(CORE_CHECKS)/scan_ports.txt $(CORE_CHECKS)/scan_ports_broken.txt

# ----------------------------------------------------------------------------
# All own checks of the core, with a summary
# ----------------------------------------------------------------------------
# Every check runs again, and a failed one does not stop the others.
CORE_OWN_CHECKS = parasitics hierarchy_timing clock_hierarchy tile_clock regfile utilization channels slvt ir_sum \
                  scan_ports scan_ports_broken

$(CORE_CHECKS)/tile_clock.txt: $(call check_inputs,$(TILE_CLOCK_INPUTS)) flow/rr_tile/check_clock.tcl \
  flow/check_annotation.tcl constraints/rr_tile.sdc
	$(tile_clock_check)

core-own-checks:
	@mkdir -p $(CORE_CHECKS)
	@rm -f $(CORE_CHECKS)/summary.txt.tmp
	@failed=0; \
	for check in $(CORE_OWN_CHECKS); do \
	  rm -f $(CORE_CHECKS)/$$check.txt; \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $(CORE_CHECKS)/$$check.txt > $(CORE_CHECKS)/$$check.log 2>&1; then \
	    result=PASS; else result=FAIL; failed=1; fi; \
	  lines=$$(grep -hE "^(PASS|FAIL) " $(CORE_CHECKS)/$$check.log); \
	  if ! echo "$$lines" | grep -q "^PASS"; then result=FAIL; failed=1; fi; \
	  first=$$(echo "$$lines" | grep -m1 "^FAIL" || true); \
	  printf "%-5s %-17s %3d PASS %3d FAIL %4d s  %s\n" $$result $$check \
	    $$(echo "$$lines" | grep -c "^PASS") $$(echo "$$lines" | grep -c "^FAIL") \
	    $$(( $$(date +%s) - start )) "$$first" >> $(CORE_CHECKS)/summary.txt.tmp; \
	done; \
	mv $(CORE_CHECKS)/summary.txt.tmp $(CORE_CHECKS)/summary.txt; \
	cat $(CORE_CHECKS)/summary.txt; \
	exit $$failed

doc/images/rr_core_routed.png: $(CORE_LAYOUT)/final.def flow/common/routed_picture.tcl
	@mkdir -p $(@D)
	LAYOUT_LEVEL=rr_core $(VIEW_RUN) flow/common/routed_picture.tcl

.PHONY: core-route core-final core-gds core-views core-checks core-own-checks core-picture
core-route:   $(CORE_LAYOUT)/9_route.odb
core-final:   $(CORE_LAYOUT)/final.odb $(CORE_LAYOUT)/final.gds $(CORE_VIEWS)
core-gds:     $(CORE_LAYOUT)/final.gds
core-views:   $(CORE_VIEWS)
core-checks:  $(CORE_CHECKS)/hierarchy_timing.txt $(CORE_CHECKS)/clock_hierarchy.txt $(CORE_CHECKS)/regfile.txt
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

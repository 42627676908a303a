# ============================================================================
# eco.mk : release 1.1, the full-scale count as a functional ECO on rr_core
# ============================================================================
# Release 1.0's RTL, testbench and model stay as they are. The changes of
# release 1.1 are patches under eco/, applied here to copies under build/eco.
# The ECO's layout starts from the routed release 1.0 database of rr_core.

ECO_DIR      = build/eco
ECO_SRC      = $(ECO_DIR)/src
ECO_PATCHES  = $(sort $(wildcard eco/*.patch))
ECO_COPIED   = $(wildcard rtl/*/*.sv) $(wildcard tb/*.sv tb/*/*.sv tb/*/*.v tb/*/*.py tb/*/*.f) \
               $(wildcard model/*.py) $(wildcard tests/cases/*/*)

# The copies are made again whenever a patch or a copied file changes. Each
# patch must apply without offsets or fuzz, so that a changed 1.0 file stops
# the build instead of shifting a hunk.
$(ECO_SRC)/.applied: $(ECO_PATCHES) $(ECO_COPIED)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb model tests $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	  patch -d $(ECO_SRC) -p1 -F 0 --no-backup-if-mismatch < $$patch > $(ECO_DIR)/patch.log 2>&1 \
	    || { cat $(ECO_DIR)/patch.log; echo "eco: $$patch does not apply"; exit 1; }; \
	  ! grep -E -i 'offset|fuzz' $(ECO_DIR)/patch.log || { echo "eco: $$patch applies only with offsets"; exit 1; }; \
	  echo "eco: applied $$patch"; \
	done
	touch $@

.PHONY: eco-sources
eco-sources: $(ECO_SRC)/.applied

# ----------------------------------------------------------------------------
# Patch logic
# ----------------------------------------------------------------------------
# Each side of the patch is synthesized alone, and its cells are listed for
# the placement stage under the register names of the whole patched netlist.
ECO_NETLIST        = $(ECO_DIR)/synth/rr_core.v
ECO_PATCH_MODULES  = rr_clip_strobe_eco rr_clip_count_eco
ECO_PATCH_NETLISTS = $(foreach module,$(ECO_PATCH_MODULES),$(ECO_DIR)/patch/$(module)/$(module).v)
ECO_CELLS          = $(ECO_DIR)/patch/cells.tcl

$(ECO_CELLS): $(ECO_PATCH_NETLISTS) $(ECO_NETLIST) flow/eco_cells.py
	$(PYTHON_EXE) flow/eco_cells.py --reference $(ECO_NETLIST) \
	  --module $(ECO_DIR)/patch/rr_clip_strobe_eco/rr_clip_strobe_eco.v:u_output_unit.:eco_strobe \
	  --module $(ECO_DIR)/patch/rr_clip_count_eco/rr_clip_count_eco.v:u_host.u_register_block.:eco_count \
	  > $@.tmp
	mv $@.tmp $@

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
# The stages start from the routed 1.0 database and keep their own folder,
# at the top's fixed thread count.
ECO_LAYOUT  = $(ECO_DIR)/layout
ECO_SCRIPTS = $(CORE_SCRIPTS) flow/rr_core/eco_settings.tcl

$(ECO_LAYOUT)/%: private LAYOUT_THREADS = $(CORE_LAYOUT_THREADS)

$(ECO_LAYOUT)/eco_1_patch.odb: flow/rr_core/eco_1_patch.tcl $(ECO_SCRIPTS) $(ECO_CELLS) \
                               $(CORE_LAYOUT)/final.odb flow/common/scan.tcl
	@mkdir -p $(@D)
	LAYOUT_DIR=$(ECO_LAYOUT) $(LAYOUT_RUN) $<

.PHONY: eco-place
eco-place: $(ECO_LAYOUT)/eco_1_patch.odb

$(ECO_LAYOUT)/eco_2_route.odb: flow/rr_core/eco_2_route.tcl $(ECO_LAYOUT)/eco_1_patch.odb $(ECO_SCRIPTS)
	LAYOUT_DIR=$(ECO_LAYOUT) $(LAYOUT_RUN) $<

$(ECO_LAYOUT)/eco_2_route.def $(ECO_LAYOUT)/eco_2_route.spef: $(ECO_LAYOUT)/eco_2_route.odb

.PHONY: eco-route
eco-route: $(ECO_LAYOUT)/eco_2_route.odb

$(ECO_LAYOUT)/eco_3_repair.odb: flow/rr_core/eco_3_repair.tcl $(ECO_LAYOUT)/eco_2_route.odb $(ECO_SCRIPTS)
	LAYOUT_DIR=$(ECO_LAYOUT) $(LAYOUT_RUN) $<

.PHONY: eco-repair
eco-repair: $(ECO_LAYOUT)/eco_3_repair.odb

# ----------------------------------------------------------------------------
# Final database, GDS and hand-off views
# ----------------------------------------------------------------------------
# The views and SDCs are written by the release 1.0 scripts, run on the ECO's
# folder.
$(ECO_LAYOUT)/final.odb: flow/rr_core/eco_4_final.tcl $(ECO_LAYOUT)/eco_3_repair.odb $(ECO_SCRIPTS)
	LAYOUT_DIR=$(ECO_LAYOUT) $(LAYOUT_RUN) $<

$(ECO_LAYOUT)/final.def $(ECO_LAYOUT)/final.v $(ECO_LAYOUT)/final.spef: $(ECO_LAYOUT)/final.odb

$(ECO_LAYOUT)/final.gds: $(ECO_LAYOUT)/final.def $(TILE_LAYOUT)/final.gds flow/common/gds_merge.py
	$(PYTHON_EXE) flow/common/gds_merge.py --def $< --tech $(ASAP7)/KLayout/asap7.lyt \
	  $(addprefix --lef ,$(CORE_CELL_LEFS)) $(addprefix --gds ,$(CORE_CELL_GDS)) \
	  $(addprefix --empty ,$(CORE_EMPTY)) --top rr_core --overwrite --out $@.tmp > $(ECO_LAYOUT)/final_gds.log 2>&1 \
	  || { cat $(ECO_LAYOUT)/final_gds.log; exit 1; }
	mv $@.tmp $@

ECO_VIEWS_DIR = $(ECO_LAYOUT)/views
ECO_VIEWS     = $(ECO_VIEWS_DIR)/rr_core.lef \
                $(foreach corner,$(TILE_CORNERS),$(ECO_VIEWS_DIR)/rr_core_$(corner).lib) \
                $(foreach mode,$(TILE_MODES),$(ECO_VIEWS_DIR)/rr_core_$(mode).sdc)

$(ECO_VIEWS_DIR)/rr_core_%.lib: $(ECO_LAYOUT)/final.odb flow/rr_core/12_views.tcl $(ECO_SCRIPTS)
	@mkdir -p $(@D)
	LAYOUT_DIR=$(ECO_LAYOUT) LAYOUT_CORNER=$* $(LAYOUT_RUN) flow/rr_core/12_views.tcl

$(foreach corner,$(TILE_CORNERS),$(ECO_VIEWS_DIR)/rr_core_$(corner).spef): \
  $(ECO_VIEWS_DIR)/rr_core_%.spef: $(ECO_VIEWS_DIR)/rr_core_%.lib ;
$(ECO_VIEWS_DIR)/rr_core.lef $(ECO_VIEWS_DIR)/rr_core.v: $(ECO_VIEWS_DIR)/rr_core_slow.lib

$(ECO_VIEWS_DIR)/rr_core_%.sdc: $(ECO_LAYOUT)/final.odb flow/rr_core/13_sdc.tcl $(ECO_SCRIPTS)
	@mkdir -p $(@D)
	LAYOUT_DIR=$(ECO_LAYOUT) LAYOUT_MODE=$* $(LAYOUT_RUN) flow/rr_core/13_sdc.tcl

.PHONY: eco eco-final
eco-final: $(ECO_LAYOUT)/final.odb $(ECO_LAYOUT)/final.gds $(ECO_VIEWS)
eco: eco-final

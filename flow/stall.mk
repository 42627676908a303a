# ============================================================================
# stall.mk : release 1.3, STATUS bit OUT_STALL as a metal-only ECO on rr_core
# ============================================================================
# Release 1.1's patched sources stay as they are. The changes of release 1.3
# are patches under stall/, applied here over copies of the 1.1 sources under
# build/stall. The layout starts from the routed release 1.2 top and uses
# only its spare cells.

STALL_DIR     = build/stall
STALL_SRC     = $(STALL_DIR)/src
STALL_CHECKS  = $(STALL_DIR)/checks
STALL_PATCHES = $(sort $(wildcard stall/*.patch))

# Sign-off folders of the 1.2 tile and the 1.3 top
STALL_TILE_SIGNOFF_DIR ?= build/signoff/rr_tile-spares
STALL_CORE_SIGNOFF_DIR ?= build/signoff/rr_core-stall

# The copies are made again whenever a patch or a 1.1 copy changes. Each
# patch must apply without offsets or fuzz.
$(STALL_SRC)/.applied: $(STALL_PATCHES) $(ECO_CASES)/.generated
	rm -rf $(STALL_SRC)
	mkdir -p $(STALL_SRC)
	cp -r $(ECO_SRC)/rtl $(ECO_SRC)/tb $(ECO_SRC)/model $(ECO_SRC)/tests $(STALL_SRC)/
	for patch in $(STALL_PATCHES); do \
	  patch -d $(STALL_SRC) -p1 -F 0 --no-backup-if-mismatch < $$patch > $(STALL_DIR)/patch.log 2>&1 \
	    || { cat $(STALL_DIR)/patch.log; echo "stall: $$patch does not apply"; exit 1; }; \
	  ! grep -E -i 'offset|fuzz' $(STALL_DIR)/patch.log || { echo "stall: $$patch applies only with offsets"; exit 1; }; \
	  echo "stall: applied $$patch"; \
	done
	touch $@

STALL_CASES = $(STALL_SRC)/tests/cases

$(STALL_CASES)/.generated: $(STALL_SRC)/.applied
	python3 $(STALL_SRC)/model/gen_cases.py --lanes 8 --out $(STALL_CASES) > $(STALL_DIR)/gen_cases.log
	touch $@

.PHONY: stall-sources stall-model
stall-sources: $(STALL_CASES)/.generated

stall-model: $(STALL_CASES)/.generated
	cd $(STALL_SRC) && python3 -m unittest discover -s model -p 'test_*.py'

# ----------------------------------------------------------------------------
# Testbench on the patched copies
# ----------------------------------------------------------------------------
STALL_BENCH_RTL    = $(patsubst rtl/%,$(STALL_SRC)/rtl/%,$(wildcard rtl/common/*.sv) $(wildcard rtl/tile/*.sv) \
                                                         $(wildcard rtl/top/*.sv))
STALL_BENCH_MODELS = $(patsubst tb/%,$(STALL_SRC)/tb/%,$(wildcard tb/models/*.v))
STALL_BENCH_RUNS   = workload \
                     straddle+row_end+core_reset+shift+stall+blocks+ahb+fabric_reset+reset_min+reset_in_transfer+clipped+clipped_clear+out_stall

STALL_BENCH_DIR  = $(STALL_DIR)/tb
STALL_BENCH_VARS = BENCH_DIR=$(STALL_BENCH_DIR) \
                   BENCH_RTL="$(STALL_BENCH_RTL)" \
                   BENCH_MODELS="$(STALL_BENCH_MODELS)" \
                   BENCH_FILES="$(STALL_SRC)/tb/rr_core_tb.sv" \
                   BENCH_RUNS="$(STALL_BENCH_RUNS)"

.PHONY: stall-bench
stall-bench: stall-sources
	$(MAKE) bench $(STALL_BENCH_VARS)

stall-bench-%: stall-sources
	$(MAKE) bench-$* $(STALL_BENCH_VARS)

# ----------------------------------------------------------------------------
# Patch logic and its spare cells
# ----------------------------------------------------------------------------
# The patch netlist is mapped onto spares of the nearest clusters of the
# routed 1.2 top. The patch list names each spare, its function and its
# connections.
STALL_PATCH_MODULES  = rr_out_stall_eco rr_out_stall_read_eco
STALL_PATCH_NETLISTS = $(foreach module,$(STALL_PATCH_MODULES),$(STALL_DIR)/patch/$(module)/$(module).v)
STALL_PATCH_LIST    = $(STALL_DIR)/patch/patch_list.txt
STALL_PATCH_TCL     = $(STALL_DIR)/patch/patch_cells.tcl

$(STALL_PATCH_TCL): $(STALL_PATCH_NETLISTS) flow/stall_map.py flow/rr_core/stall_rules.toml \
                    $(SPARE_CORE_LAYOUT)/final.def $(SPARE_CORE_LAYOUT)/final.v
	$(PYTHON_EXE) flow/stall_map.py $(addprefix --netlist ,$(STALL_PATCH_NETLISTS)) --rules flow/rr_core/stall_rules.toml \
	  --def $(SPARE_CORE_LAYOUT)/final.def --verilog $(SPARE_CORE_LAYOUT)/final.v \
	  --clusters $(SPARE_CORE_LAYOUT)/clusters.txt --list $(STALL_PATCH_LIST) --tcl $@.tmp
	mv $@.tmp $@

$(STALL_PATCH_LIST): $(STALL_PATCH_TCL) ;

.PHONY: stall-patch
stall-patch: $(STALL_PATCH_TCL)

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
# The stages start from the routed 1.2 top and keep their own folder, at the
# top's fixed thread count.
STALL_LAYOUT  = $(STALL_DIR)/layout
STALL_SCRIPTS = $(SPARE_CORE_SCRIPTS) flow/rr_core/stall_settings.tcl

$(STALL_LAYOUT)/%: private LAYOUT_THREADS = $(CORE_LAYOUT_THREADS)

$(STALL_LAYOUT)/stall_1_patch.v: $(STALL_LAYOUT)/stall_1_patch.odb

$(STALL_LAYOUT)/stall_1_patch.odb: flow/rr_core/stall_1_patch.tcl $(STALL_PATCH_TCL) $(SPARE_CORE_LAYOUT)/final.odb \
                                   $(SPARE_CORE_LAYOUT)/final.spef $(STALL_SCRIPTS)
	@mkdir -p $(@D)
	$(LAYOUT_RUN) $<

.PHONY: stall-place
stall-place: $(STALL_LAYOUT)/stall_1_patch.odb

$(STALL_LAYOUT)/stall_2_route.odb: flow/rr_core/stall_2_route.tcl $(STALL_LAYOUT)/stall_1_patch.odb $(STALL_SCRIPTS)
	$(LAYOUT_RUN) $<

.PHONY: stall-route
stall-route: $(STALL_LAYOUT)/stall_2_route.odb

# ----------------------------------------------------------------------------
# Final database, GDS and views
# ----------------------------------------------------------------------------
$(STALL_LAYOUT)/final.odb: flow/rr_core/stall_3_final.tcl $(STALL_LAYOUT)/stall_2_route.odb \
                           $(STALL_SCRIPTS) flow/common/clock_balance.tcl
	$(LAYOUT_RUN) $<

$(STALL_LAYOUT)/final.def $(STALL_LAYOUT)/final.v $(STALL_LAYOUT)/final.spef: $(STALL_LAYOUT)/final.odb

$(STALL_LAYOUT)/final.gds: $(STALL_LAYOUT)/final.def $(SPARE_TILE_LAYOUT)/final.gds flow/common/gds_merge.py
	$(PYTHON_EXE) flow/common/gds_merge.py --def $< --tech $(ASAP7)/KLayout/asap7.lyt \
	  $(addprefix --lef ,$(CORE_CELL_LEFS)) $(addprefix --gds ,$(SPARE_CORE_CELL_GDS)) \
	  $(addprefix --empty ,$(CORE_EMPTY)) --top rr_core --overwrite --out $@.tmp > $(STALL_LAYOUT)/final_gds.log 2>&1 \
	  || { cat $(STALL_LAYOUT)/final_gds.log; exit 1; }
	mv $@.tmp $@

STALL_VIEWS      = $(STALL_LAYOUT)/views
STALL_VIEW_FILES = $(STALL_VIEWS)/rr_core.lef \
                   $(foreach corner,$(TILE_CORNERS),$(STALL_VIEWS)/rr_core_$(corner).lib) \
                   $(foreach mode,$(TILE_MODES),$(STALL_VIEWS)/rr_core_$(mode).sdc)

$(STALL_VIEWS)/rr_core_%.lib: $(STALL_LAYOUT)/final.odb flow/rr_core/stall_4_views.tcl $(STALL_SCRIPTS)
	@mkdir -p $(@D)
	LAYOUT_CORNER=$* $(LAYOUT_RUN) flow/rr_core/stall_4_views.tcl

$(foreach corner,$(TILE_CORNERS),$(STALL_VIEWS)/rr_core_$(corner).spef): \
  $(STALL_VIEWS)/rr_core_%.spef: $(STALL_VIEWS)/rr_core_%.lib ;
$(STALL_VIEWS)/rr_core.lef $(STALL_VIEWS)/rr_core.v: $(STALL_VIEWS)/rr_core_slow.lib

$(STALL_VIEWS)/rr_core_%.sdc: $(STALL_LAYOUT)/final.odb flow/rr_core/stall_5_sdc.tcl $(STALL_SCRIPTS)
	@mkdir -p $(@D)
	LAYOUT_MODE=$* $(LAYOUT_RUN) flow/rr_core/stall_5_sdc.tcl

.PHONY: stall stall-final
stall-final: $(STALL_LAYOUT)/final.odb $(STALL_LAYOUT)/final.gds
stall: stall-final $(STALL_VIEW_FILES) $(STALL_LAYOUT)/stall_1_patch.v

# ----------------------------------------------------------------------------
# Hand-off
# ----------------------------------------------------------------------------
# The hand-off of release 1.3 takes the top's views from the 1.3 database
# and the tile's from the 1.2 tile, read back and timed as before, into a
# folder emptied first.
.PHONY: handoff
handoff: spares stall
	rm -rf build/handoff
	$(MAKE) --no-print-directory handoff-views CHECK_ONLY=1 TILE_LAYOUT=$(SPARE_TILE_LAYOUT) \
	  CORE_LAYOUT=$(STALL_LAYOUT) CORE_VIEWS_DIR=$(STALL_VIEWS) CORE_CHECKS=$(STALL_LEVEL_CHECKS)

# ----------------------------------------------------------------------------
# Record
# ----------------------------------------------------------------------------
# Nets whose pins or wires differ from the 1.2 top, the wiring layers that
# changed, and each changed net's slack on sign-off's extraction
STALL_RECORD = $(STALL_DIR)/record

$(STALL_RECORD)/wiring.txt: $(SPARE_CORE_LAYOUT)/final.def $(STALL_LAYOUT)/final.def flow/eco_wiring.py
	@mkdir -p $(@D)
	$(PYTHON_EXE) flow/eco_wiring.py $(SPARE_CORE_LAYOUT)/final.def $(STALL_LAYOUT)/final.def \
	  --list $(STALL_RECORD)/changed_nets.txt > $@.tmp
	mv $@.tmp $@
	cat $@

$(STALL_RECORD)/masks.txt: $(SPARE_CORE_LAYOUT)/final.def $(STALL_LAYOUT)/final.def flow/mask_changes.py
	@mkdir -p $(@D)
	$(PYTHON_EXE) flow/mask_changes.py $(SPARE_CORE_LAYOUT)/final.def $(STALL_LAYOUT)/final.def > $@.tmp
	mv $@.tmp $@
	cat $@

$(STALL_RECORD)/net_slack.txt: $(STALL_RECORD)/wiring.txt $(STALL_CORE_SIGNOFF_DIR)/parasitics/SS.spef \
                               flow/rr_core/stall_net_slack.tcl flow/common/net_slack.tcl
	SPARE_NET_LIST=$(STALL_RECORD)/changed_nets.txt SPARE_SPEF_DIR=$(STALL_CORE_SIGNOFF_DIR)/parasitics \
	  SPARE_NET_TABLE=$@ $(LAYOUT_RUN) flow/rr_core/stall_net_slack.tcl

.PHONY: stall-record
stall-record: $(STALL_RECORD)/wiring.txt $(STALL_RECORD)/masks.txt $(STALL_RECORD)/net_slack.txt

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------
doc/images/rr_core_stall.png: $(call check_inputs,$(STALL_LAYOUT)/final.def $(STALL_PATCH_LIST)) flow/stall_picture.tcl
	@mkdir -p $(@D)
	STALL_LAYOUT=$(STALL_LAYOUT) STALL_PATCH_LIST=$(STALL_PATCH_LIST) STALL_TILE_LEF=$(SPARE_TILE_ABSTRACT)/rr_tile.lef \
	  $(VIEW_RUN) flow/stall_picture.tcl

.PHONY: stall-picture
stall-picture: doc/images/rr_core_stall.png

# ----------------------------------------------------------------------------
# Spare table of the integration notes
# ----------------------------------------------------------------------------
.PHONY: stall-tables
stall-tables: $(call check_inputs,$(STALL_PATCH_LIST)) flow/table_stall.py
	@mkdir -p doc/generated
	$(PYTHON_EXE) flow/table_stall.py --list $(STALL_PATCH_LIST) --clusters $(SPARE_CORE_LAYOUT)/clusters.txt \
	  --out doc/generated/stall_spares_rr_core.rst.tmp
	{ echo ".. Generated by flow/table_stall.py at commit $$(git rev-parse --short=7 HEAD) and written by 'make stall-tables' (flow/stall.mk); edits are lost."; \
	  echo ".. Inputs:"; \
	  for input in $(STALL_PATCH_LIST) $(SPARE_CORE_LAYOUT)/clusters.txt; do \
	    echo "..   $$input  sha256 $$(sha256sum $$input | cut -c1-16)"; \
	  done; \
	  echo; \
	  cat doc/generated/stall_spares_rr_core.rst.tmp; } > doc/generated/stall_spares_rr_core.rst
	rm -f doc/generated/stall_spares_rr_core.rst.tmp

# The changed nets' table and the masks of the record, copied with a header
.PHONY: stall-record-tables
stall-record-tables: $(STALL_RECORD)/net_slack.txt $(STALL_RECORD)/masks.txt
	@mkdir -p runs/generated
	{ echo "# Generated by make stall-record-tables (flow/common/net_slack.tcl, flow/eco_wiring.py) at commit $$(git describe --always)"; \
	  echo "# Nets whose pins or wiring differ in the 1.3 rr_core DEF from the 1.2 top, with their worst slack in ps on sign-off's extraction"; \
	  cat $(STALL_RECORD)/net_slack.txt; } > runs/generated/stall_changed_nets_rr_core.txt
	{ echo "# Generated by make stall-record-tables (flow/mask_changes.py) at commit $$(git describe --always)"; \
	  echo "# Wire segments and vias of the regular and special nets added and removed by layer, 1.2 top against 1.3 top"; \
	  cat $(STALL_RECORD)/masks.txt; } > runs/generated/stall_masks_rr_core.txt

# ============================================================================
# spares.mk : release 1.2, spare cell clusters in rr_tile and rr_core
# ============================================================================
# The tile's spares go into a database of their own, started from the routed
# 1.0 tile; the top's go into the routed 1.1 ECO, which then reads the 1.2
# tile's views. The 1.0 and 1.1 databases and views are left as they are.

SPARE_DIR           ?= build/spares
SPARE_TILE_LAYOUT   ?= $(SPARE_DIR)/rr_tile/layout
SPARE_CORE_LAYOUT   ?= $(SPARE_DIR)/rr_core/layout
SPARE_TILE_ABSTRACT  = $(SPARE_TILE_LAYOUT)/abstract
SPARE_CORE_VIEWS     = $(SPARE_CORE_LAYOUT)/views
SPARE_RECORD         = $(SPARE_DIR)/record

# ----------------------------------------------------------------------------
# rr_tile
# ----------------------------------------------------------------------------
SPARE_TILE_SCRIPTS = $(TILE_SCRIPTS) flow/rr_tile/spare_settings.tcl flow/common/spares.tcl
SPARE_PLACER       = flow/spare_clusters.py flow/spare_regions.py flow/check_def.py

$(SPARE_TILE_LAYOUT)/clusters.txt: $(TILE_LAYOUT)/final.def flow/rr_tile/spare_rules.toml $(SPARE_PLACER)
	@mkdir -p $(@D)
	$(PYTHON_EXE) flow/spare_clusters.py --def $< $(addprefix --lef ,$(TILE_CELL_LEFS)) \
	  --rules flow/rr_tile/spare_rules.toml --pitch 0.54 --bin 0.5 --footprint 1.35 1.35 --out $@.tmp > $(@D)/clusters.log 2>&1 \
	  || { cat $(@D)/clusters.log; exit 1; }
	cat $(@D)/clusters.log
	mv $@.tmp $@

$(SPARE_TILE_LAYOUT)/spare_1_place.odb: flow/rr_tile/spare_1_place.tcl $(SPARE_TILE_LAYOUT)/clusters.txt \
                                        $(TILE_LAYOUT)/final.odb $(SPARE_TILE_SCRIPTS)
	$(LAYOUT_RUN) $<

$(SPARE_TILE_LAYOUT)/spare_2_route.odb: flow/rr_tile/spare_2_route.tcl $(SPARE_TILE_LAYOUT)/spare_1_place.odb \
                                        $(SPARE_TILE_SCRIPTS)
	$(LAYOUT_RUN) $<

$(SPARE_TILE_LAYOUT)/final.odb: flow/rr_tile/spare_3_final.tcl $(SPARE_TILE_LAYOUT)/spare_2_route.odb \
                                $(SPARE_TILE_SCRIPTS)
	$(LAYOUT_RUN) $<

$(SPARE_TILE_LAYOUT)/final.def $(SPARE_TILE_LAYOUT)/final.v $(SPARE_TILE_LAYOUT)/final.spef: \
  $(SPARE_TILE_LAYOUT)/final.odb

$(SPARE_TILE_LAYOUT)/final.gds: $(SPARE_TILE_LAYOUT)/final.def flow/common/gds_merge.py
	$(PYTHON_EXE) flow/common/gds_merge.py --def $< --tech $(ASAP7)/KLayout/asap7.lyt \
	  $(addprefix --lef ,$(TILE_CELL_LEFS)) $(addprefix --gds ,$(TILE_CELL_GDS)) \
	  --top rr_tile --out $@.tmp > $(SPARE_TILE_LAYOUT)/final_gds.log 2>&1 \
	  || { cat $(SPARE_TILE_LAYOUT)/final_gds.log; exit 1; }
	mv $@.tmp $@

SPARE_TILE_VIEWS = $(SPARE_TILE_ABSTRACT)/rr_tile.lef \
                   $(foreach corner,$(TILE_CORNERS),$(SPARE_TILE_ABSTRACT)/rr_tile_$(corner).lib) \
                   $(foreach mode,$(TILE_MODES),$(SPARE_TILE_ABSTRACT)/rr_tile_$(mode).sdc)

$(SPARE_TILE_ABSTRACT)/rr_tile_%.lib: $(SPARE_TILE_LAYOUT)/final.odb flow/rr_tile/spare_4_views.tcl $(SPARE_TILE_SCRIPTS)
	@mkdir -p $(@D)
	LAYOUT_CORNER=$* $(LAYOUT_RUN) flow/rr_tile/spare_4_views.tcl

$(foreach corner,$(TILE_CORNERS),$(SPARE_TILE_ABSTRACT)/rr_tile_$(corner).spef): \
  $(SPARE_TILE_ABSTRACT)/rr_tile_%.spef: $(SPARE_TILE_ABSTRACT)/rr_tile_%.lib ;
$(SPARE_TILE_ABSTRACT)/rr_tile.lef $(SPARE_TILE_ABSTRACT)/rr_tile.v: $(SPARE_TILE_ABSTRACT)/rr_tile_slow.lib

$(SPARE_TILE_ABSTRACT)/rr_tile_%.sdc: $(SPARE_TILE_LAYOUT)/final.odb flow/rr_tile/spare_5_sdc.tcl $(SPARE_TILE_SCRIPTS)
	@mkdir -p $(@D)
	LAYOUT_MODE=$* $(LAYOUT_RUN) flow/rr_tile/spare_5_sdc.tcl

.PHONY: spares-tile
spares-tile: $(SPARE_TILE_LAYOUT)/final.odb $(SPARE_TILE_LAYOUT)/final.gds $(SPARE_TILE_VIEWS)

# ----------------------------------------------------------------------------
# rr_core
# ----------------------------------------------------------------------------
SPARE_CORE_SCRIPTS = $(filter-out $(TILE_ABSTRACT)/% $(TILE_CHECKS)/%,$(CORE_SCRIPTS)) \
                     flow/rr_core/spare_settings.tcl flow/common/spares.tcl \
                     $(SPARE_TILE_ABSTRACT)/rr_tile.lef $(SPARE_TILE_ABSTRACT)/rr_tile_slow.lib \
                     $(SPARE_TILE_ABSTRACT)/rr_tile_fast.lib

$(SPARE_CORE_LAYOUT)/%: private LAYOUT_THREADS = $(CORE_LAYOUT_THREADS)

$(SPARE_CORE_LAYOUT)/clusters.txt: $(ECO_LAYOUT)/final.def flow/rr_core/spare_rules.toml $(SPARE_PLACER) \
                                   $(TILE_ABSTRACT)/rr_tile.lef
	@mkdir -p $(@D)
	$(PYTHON_EXE) flow/spare_clusters.py --def $< $(addprefix --lef ,$(CORE_CELL_LEFS)) \
	  --rules flow/rr_core/spare_rules.toml --pitch 2.16 --bin 1.0 --footprint 4.0 1.08 \
	  --out $@.tmp > $(@D)/clusters.log 2>&1 || { cat $(@D)/clusters.log; exit 1; }
	cat $(@D)/clusters.log
	mv $@.tmp $@

$(SPARE_CORE_LAYOUT)/spare_1_place.odb: flow/rr_core/spare_1_place.tcl $(SPARE_CORE_LAYOUT)/clusters.txt \
                                        $(ECO_LAYOUT)/final.odb $(SPARE_CORE_SCRIPTS)
	$(LAYOUT_RUN) $<

$(SPARE_CORE_LAYOUT)/spare_2_route.odb: flow/rr_core/spare_2_route.tcl $(SPARE_CORE_LAYOUT)/spare_1_place.odb \
                                        $(SPARE_CORE_SCRIPTS)
	$(LAYOUT_RUN) $<

$(SPARE_CORE_LAYOUT)/final.odb: flow/rr_core/spare_3_final.tcl $(SPARE_CORE_LAYOUT)/spare_2_route.odb \
                                $(SPARE_CORE_SCRIPTS) flow/common/clock_balance.tcl
	$(LAYOUT_RUN) $<

$(SPARE_CORE_LAYOUT)/final.def $(SPARE_CORE_LAYOUT)/final.v $(SPARE_CORE_LAYOUT)/final.spef: \
  $(SPARE_CORE_LAYOUT)/final.odb

SPARE_CORE_CELL_GDS = $(TILE_CELL_GDS) $(SPARE_TILE_LAYOUT)/final.gds

$(SPARE_CORE_LAYOUT)/final.gds: $(SPARE_CORE_LAYOUT)/final.def $(SPARE_TILE_LAYOUT)/final.gds flow/common/gds_merge.py
	$(PYTHON_EXE) flow/common/gds_merge.py --def $< --tech $(ASAP7)/KLayout/asap7.lyt \
	  $(addprefix --lef ,$(CORE_CELL_LEFS)) $(addprefix --gds ,$(SPARE_CORE_CELL_GDS)) \
	  $(addprefix --empty ,$(CORE_EMPTY)) --top rr_core --overwrite --out $@.tmp > $(SPARE_CORE_LAYOUT)/final_gds.log 2>&1 \
	  || { cat $(SPARE_CORE_LAYOUT)/final_gds.log; exit 1; }
	mv $@.tmp $@

SPARE_CORE_VIEW_FILES = $(SPARE_CORE_VIEWS)/rr_core.lef \
                        $(foreach corner,$(TILE_CORNERS),$(SPARE_CORE_VIEWS)/rr_core_$(corner).lib) \
                        $(foreach mode,$(TILE_MODES),$(SPARE_CORE_VIEWS)/rr_core_$(mode).sdc)

$(SPARE_CORE_VIEWS)/rr_core_%.lib: $(SPARE_CORE_LAYOUT)/final.odb flow/rr_core/spare_4_views.tcl $(SPARE_CORE_SCRIPTS)
	@mkdir -p $(@D)
	LAYOUT_CORNER=$* $(LAYOUT_RUN) flow/rr_core/spare_4_views.tcl

$(foreach corner,$(TILE_CORNERS),$(SPARE_CORE_VIEWS)/rr_core_$(corner).spef): \
  $(SPARE_CORE_VIEWS)/rr_core_%.spef: $(SPARE_CORE_VIEWS)/rr_core_%.lib ;
$(SPARE_CORE_VIEWS)/rr_core.lef $(SPARE_CORE_VIEWS)/rr_core.v: $(SPARE_CORE_VIEWS)/rr_core_slow.lib

$(SPARE_CORE_VIEWS)/rr_core_%.sdc: $(SPARE_CORE_LAYOUT)/final.odb flow/rr_core/spare_5_sdc.tcl $(SPARE_CORE_SCRIPTS)
	@mkdir -p $(@D)
	LAYOUT_MODE=$* $(LAYOUT_RUN) flow/rr_core/spare_5_sdc.tcl

.PHONY: spares-core spares
spares-core: $(SPARE_CORE_LAYOUT)/final.odb $(SPARE_CORE_LAYOUT)/final.gds $(SPARE_CORE_VIEW_FILES)
spares: spares-tile spares-core

# ----------------------------------------------------------------------------
# Record
# ----------------------------------------------------------------------------
# Nets whose pins or wires differ from the start database at each level
$(SPARE_RECORD)/rr_tile_wiring.txt: $(TILE_LAYOUT)/final.def $(SPARE_TILE_LAYOUT)/final.def flow/eco_wiring.py
	@mkdir -p $(@D)
	$(PYTHON_EXE) flow/eco_wiring.py $(TILE_LAYOUT)/final.def $(SPARE_TILE_LAYOUT)/final.def \
	  --list $(SPARE_RECORD)/rr_tile_changed_nets.txt > $@.tmp
	mv $@.tmp $@
	cat $@

$(SPARE_RECORD)/rr_core_wiring.txt: $(ECO_LAYOUT)/final.def $(SPARE_CORE_LAYOUT)/final.def flow/eco_wiring.py
	@mkdir -p $(@D)
	$(PYTHON_EXE) flow/eco_wiring.py $(ECO_LAYOUT)/final.def $(SPARE_CORE_LAYOUT)/final.def \
	  --list $(SPARE_RECORD)/rr_core_changed_nets.txt > $@.tmp
	mv $@.tmp $@
	cat $@

.PHONY: spare-record
spare-record: $(SPARE_RECORD)/rr_tile_wiring.txt $(SPARE_RECORD)/rr_core_wiring.txt

# Slack of each start net that the tie route moved, on sign-off's extraction
SPARE_TILE_SIGNOFF_DIR ?= build/signoff/rr_tile-spares
SPARE_CORE_SIGNOFF_DIR ?= build/signoff/rr_core-spares

$(SPARE_RECORD)/rr_tile_net_slack.txt: $(SPARE_RECORD)/rr_tile_wiring.txt $(SPARE_TILE_SIGNOFF_DIR)/parasitics/SS.spef \
                                       flow/rr_tile/spare_net_slack.tcl flow/common/net_slack.tcl
	SPARE_NET_LIST=$(SPARE_RECORD)/rr_tile_changed_nets.txt SPARE_SPEF_DIR=$(SPARE_TILE_SIGNOFF_DIR)/parasitics \
	  SPARE_NET_TABLE=$@ $(LAYOUT_RUN) flow/rr_tile/spare_net_slack.tcl

$(SPARE_RECORD)/rr_core_net_slack.txt: $(SPARE_RECORD)/rr_core_wiring.txt $(SPARE_CORE_SIGNOFF_DIR)/parasitics/SS.spef \
                                       flow/rr_core/spare_net_slack.tcl flow/common/net_slack.tcl
	SPARE_NET_LIST=$(SPARE_RECORD)/rr_core_changed_nets.txt SPARE_SPEF_DIR=$(SPARE_CORE_SIGNOFF_DIR)/parasitics \
	  SPARE_NET_TABLE=$@ $(LAYOUT_RUN) flow/rr_core/spare_net_slack.tcl

spare-record: $(SPARE_RECORD)/rr_tile_net_slack.txt $(SPARE_RECORD)/rr_core_net_slack.txt

# ----------------------------------------------------------------------------
# Own checks on the 1.2 databases
# ----------------------------------------------------------------------------
# The spare checks of both levels, the top row pair, the scan shift of every
# chain, the equivalence of each laid-out netlist and the rebuilt start
# databases, each with a broken input that must fail. The core's own checks
# run on the 1.2 layouts in a make of their own, with both layout folders
# overridden and no layout prerequisite, into a folder of their own.
SPARE_TILE_CHECKS = $(SPARE_DIR)/checks/rr_tile
SPARE_CORE_CHECKS = $(SPARE_DIR)/checks/rr_core
SPARE_LEVEL_CHECKS = $(SPARE_DIR)/checks/levels
SPARE_BROKEN      = $(SPARE_DIR)/checks/broken

# The routed 1.0 tile and top and the 1.1 ECO, rebuilt byte for byte
$(SPARE_DIR)/checks/rebuilt.txt: build/rr_tile/layout/final.def build/rr_core/layout/final.def \
                                 $(ECO_LAYOUT)/final.def releases/start_databases.sha256
	@mkdir -p $(@D) $(SPARE_BROKEN)
	sha256sum -c releases/start_databases.sha256 > $@.tmp 2>&1 \
	  && sed -i 's/^/PASS  rebuilt: /' $@.tmp || { sed 's/^/FAIL  rebuilt: /' $@.tmp; exit 1; }
	sed '2s/^\([0-9a-f]\)/0/' releases/start_databases.sha256 > $(SPARE_BROKEN)/start_databases.sha256
	! sha256sum -c $(SPARE_BROKEN)/start_databases.sha256 > /dev/null 2>&1
	echo "PASS  rebuilt: a changed hash of the 1.0 top fails" >> $@.tmp
	mv $@.tmp $@
	cat $@

$(SPARE_CORE_CHECKS)/top_rows.txt: $(call check_inputs,$(SPARE_CORE_LAYOUT)/final.def) flow/check_top_rows.py
	@mkdir -p $(@D) $(SPARE_BROKEN)
	$(PYTHON_EXE) flow/check_top_rows.py --def $(SPARE_CORE_LAYOUT)/final.def > $@.tmp
	awk '/^ *- spare_/ && !moved { sub(/\( [0-9-]+ [0-9-]+ \)/, "( 200000 414450 )"); moved = 1 } { print }' \
	  $(SPARE_CORE_LAYOUT)/final.def > $(SPARE_BROKEN)/top_rows.def
	! $(PYTHON_EXE) flow/check_top_rows.py --def $(SPARE_BROKEN)/top_rows.def > $(SPARE_BROKEN)/top_rows.txt
	grep -q "^FAIL  top rows: 1 logic cells" $(SPARE_BROKEN)/top_rows.txt
	rm -f $(SPARE_BROKEN)/top_rows.def
	echo "PASS  top rows: a copy with one spare moved into the top row pair fails" >> $@.tmp
	mv $@.tmp $@
	cat $@

# Every chain is shifted through on the 1.2 netlists. The chains are those
# of the start databases, since no spare flop joins one.
SPARE_SCAN_VARS = SCAN_DIR=$(SPARE_DIR)/scan/rr_tile SCAN_NETLIST=$(SPARE_TILE_LAYOUT)/final.v \
                  SCAN_REPORT=$(TILE_LAYOUT)/reports/scan_chains.txt

$(SPARE_TILE_CHECKS)/scan.txt: $(call check_inputs,$(SPARE_TILE_LAYOUT)/final.v)
	@mkdir -p $(@D)
	$(MAKE) --no-print-directory tile-scan tile-scan-swapped $(SPARE_SCAN_VARS) > $@.log 2>&1 \
	  || { tail -20 $@.log; echo "FAIL  scan shift: see $@.log"; exit 1; }
	grep -qx 'scan: PASS' $(SPARE_DIR)/scan/rr_tile/scan.log
	grep '^scan: chain [0-9]* length' $(SPARE_DIR)/scan/rr_tile/scan.log | sed 's/^scan: /PASS  scan shift: /' > $@.tmp
	test $$(grep -c '^PASS' $@.tmp) = 2
	grep -m1 -o 'scan: [1-9][0-9]* mismatches' $(SPARE_DIR)/scan/rr_tile/swapped.log \
	  | sed 's/^scan: /PASS  swapped copy fails: /' >> $@.tmp
	test $$(grep -c '^PASS  swapped' $@.tmp) = 1
	mv $@.tmp $@
	cat $@

$(SPARE_CORE_CHECKS)/scan.txt: $(call check_inputs,$(SPARE_TILE_LAYOUT)/final.v $(SPARE_CORE_LAYOUT)/final.v)
	@mkdir -p $(@D)
	$(MAKE) --no-print-directory core-scan core-scan-swapped $(SPARE_SCAN_VARS) \
	  CORE_SCAN_DIR=$(SPARE_DIR)/scan/rr_core CORE_SCAN_NETLIST=$(SPARE_CORE_LAYOUT)/final.v \
	  CORE_SCAN_REPORT=$(ECO_LAYOUT)/reports/scan_chains.txt > $@.log 2>&1 \
	  || { tail -20 $@.log; echo "FAIL  scan shift: see $@.log"; exit 1; }
	grep -qx 'scan: PASS' $(SPARE_DIR)/scan/rr_core/scan.log
	grep '^scan: chain .* 0 mismatches' $(SPARE_DIR)/scan/rr_core/scan.log | sed 's/^scan: /PASS  scan shift: /' > $@.tmp
	test $$(grep -c '^PASS' $@.tmp) = $$(grep -c '^scan: chain' $(SPARE_DIR)/scan/rr_core/scan.log)
	grep -m1 '^scan: chain 26 .* [1-9][0-9]* mismatches' $(SPARE_DIR)/scan/rr_core/swapped.log \
	  | sed 's/^scan: /PASS  swapped copy fails: /' >> $@.tmp
	test $$(grep -c '^PASS  swapped' $@.tmp) = 1
	mv $@.tmp $@
	cat $@

SPARE_TILE_OWN_CHECKS = spares scan_ports clock_check scan equivalence
SPARE_CORE_OWN_CHECKS = spares scan_ports tile_clock top_rows scan equivalence

# One summary line a check, counted from its record, or from its log where
# it failed. Every check runs again, and a failed one does not stop the
# others.
define spare_summary
	rm -f $(1); start=$$(date +%s); \
	if $(MAKE) --no-print-directory $(1) > $(1:.txt=.log) 2>&1; then result=PASS; else result=FAIL; failed=1; fi; \
	lines=$$(grep -hE "^(PASS|FAIL) " $(1) 2>/dev/null || grep -hE "^(PASS|FAIL) " $(1:.txt=.log)); \
	if ! echo "$$lines" | grep -q "^PASS"; then result=FAIL; failed=1; fi; \
	first=$$(echo "$$lines" | grep -m1 "^FAIL" || true); \
	printf "%-5s %-8s %-17s %3d PASS %3d FAIL %4d s  %s\n" $$result $(2) $(notdir $(basename $(1))) \
	  $$(echo "$$lines" | grep -c "^PASS") $$(echo "$$lines" | grep -c "^FAIL") \
	  $$(( $$(date +%s) - start )) "$$first" >> $(SPARE_DIR)/checks/summary.txt.tmp;
endef

.PHONY: spare-own-checks
spare-own-checks:
	@mkdir -p $(SPARE_TILE_CHECKS) $(SPARE_CORE_CHECKS) $(SPARE_LEVEL_CHECKS)
	@rm -f $(SPARE_DIR)/checks/summary.txt.tmp
	@failed=0; \
	$(MAKE) --no-print-directory core-own-checks CHECK_ONLY=1 CORE_LAYOUT=$(SPARE_CORE_LAYOUT) \
	  TILE_LAYOUT=$(SPARE_TILE_LAYOUT) CORE_CHECKS=$(SPARE_LEVEL_CHECKS) \
	  TILE_SIGNOFF_REPORT=$(SPARE_TILE_SIGNOFF_DIR)/report.json CORE_SIGNOFF_REPORT=$(SPARE_CORE_SIGNOFF_DIR)/report.json \
	  > $(SPARE_LEVEL_CHECKS)/core_checks.log 2>&1 || failed=1; \
	test -s $(SPARE_LEVEL_CHECKS)/summary.txt || failed=1; \
	sed 's/^\(.....\) /\1 levels   /' $(SPARE_LEVEL_CHECKS)/summary.txt > $(SPARE_DIR)/checks/summary.txt.tmp 2>/dev/null || true; \
	$(foreach check,$(SPARE_TILE_OWN_CHECKS),$(call spare_summary,$(SPARE_TILE_CHECKS)/$(check).txt,rr_tile)) \
	$(foreach check,$(SPARE_CORE_OWN_CHECKS),$(call spare_summary,$(SPARE_CORE_CHECKS)/$(check).txt,rr_core)) \
	$(call spare_summary,$(SPARE_DIR)/checks/rebuilt.txt,both) \
	mv $(SPARE_DIR)/checks/summary.txt.tmp $(SPARE_DIR)/checks/summary.txt; \
	cat $(SPARE_DIR)/checks/summary.txt; \
	exit $$failed

# ----------------------------------------------------------------------------
# Hand-off
# ----------------------------------------------------------------------------
# The hand-off of release 1.2 takes both levels' views from the spare
# databases, read back and timed as before. Its folder is emptied first,
# because its rules read their inputs without prerequisites and would keep
# the views of an earlier release.
.PHONY: handoff-1.2
handoff-1.2: spares
	rm -rf build/handoff-1.2
	$(MAKE) --no-print-directory handoff-views HANDOFF=build/handoff-1.2 CHECK_ONLY=1 TILE_LAYOUT=$(SPARE_TILE_LAYOUT) \
	  CORE_LAYOUT=$(SPARE_CORE_LAYOUT) CORE_VIEWS_DIR=$(SPARE_CORE_VIEWS) CORE_CHECKS=$(SPARE_LEVEL_CHECKS)

# ----------------------------------------------------------------------------
# CI
# ----------------------------------------------------------------------------
# The spare databases of both levels, their spare, scan port, tile clock and
# top row checks, and the rebuilt start databases. GDS, the top's views,
# scan shift, equivalence and sign-off are left to make signoff.
.PHONY: spares-ci
spares-ci: $(SPARE_TILE_LAYOUT)/final.odb $(SPARE_TILE_VIEWS) $(SPARE_CORE_LAYOUT)/final.odb
	$(MAKE) --no-print-directory CHECK_ONLY=1 spare-checks-tile spare-checks-core \
	  $(SPARE_DIR)/checks/rebuilt.txt $(SPARE_CORE_CHECKS)/top_rows.txt

# The moved nets' tables of the record, copied with a header
.PHONY: spare-record-tables
spare-record-tables: $(SPARE_RECORD)/rr_tile_net_slack.txt $(SPARE_RECORD)/rr_core_net_slack.txt
	@mkdir -p runs/generated
	for level in rr_tile rr_core; do \
	  { echo "# Generated by make spare-record-tables (flow/common/net_slack.tcl, flow/eco_wiring.py) at commit $$(git describe --always)"; \
	    echo "# Start nets whose wiring differs in the 1.2 $$level DEF, with their worst slack in ps on sign-off's extraction"; \
	    cat $(SPARE_RECORD)/$${level}_net_slack.txt; } > runs/generated/spare_moved_nets_$$level.txt; \
	done

# ============================================================================
# Makefile : Daroca-RR build entry points
# ============================================================================

LANES   ?= 8
THREADS ?= 4
BUILD   ?= build

export FLOW_HOME ?= /opt/orfs/flow

.DELETE_ON_ERROR:

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
# Packages are read ahead of the modules that import them.
packages_first = $(filter %_pkg.sv,$(1)) $(filter-out %_pkg.sv,$(1))

COMMON_RTL = $(sort $(wildcard rtl/common/*.sv))
TILE_ONLY  = $(sort $(wildcard rtl/tile/*.sv))
TOP_ONLY   = $(sort $(wildcard rtl/top/*.sv))

TILE_RTL = $(call packages_first,$(filter-out rtl/common/rr_sram_%,$(COMMON_RTL)) $(TILE_ONLY))
CORE_RTL = $(call packages_first,$(COMMON_RTL) $(TILE_ONLY) $(TOP_ONLY))

RTL_INCLUDE_DIRS = $(wildcard rtl/common rtl/tile rtl/top)

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
TILE_NETLIST = $(BUILD)/rr_tile/synth/rr_tile.v
CORE_NETLIST = $(BUILD)/rr_core/synth/rr_core.v

# The tile's slow-corner timing view, once layout has written one; until
# then the top is synthesized with the tile as a box without timing.
TILE_LIB ?= $(firstword $(wildcard $(BUILD)/rr_tile/layout/abstract/*slow*.lib \
                                   $(BUILD)/rr_tile/layout/abstract/*SS*.lib))

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
.PHONY: synth-tile synth-core synth equivalence-tile equivalence-core counts

synth-tile: $(TILE_NETLIST)
synth-core: $(CORE_NETLIST)
synth: synth-tile synth-core


# Rows for runs/runs.csv, then the synthesized cell total of the core.
counts: $(TILE_NETLIST) $(CORE_NETLIST)
	@commit=$$(git describe --always); \
	if [ -n "$$(git status --porcelain -- rtl constraints tools)" ]; then commit=$$commit-dirty; fi; \
	for level in rr_tile rr_core; do \
	  awk -v level=$$level -v commit=$$commit \
	    '{ value[$$1] = $$2 } END { printf "synth,%s,%s,%s,,,,%s,%s,%s\n", \
	      level, value["wns_ps"], value["tns_ps"], value["area_um2"], value["cells"], commit }' \
	    $(BUILD)/$$level/synth/$$level.counts; \
	done
	@awk '$$1 == "cells" { cells[FILENAME] = $$2 } \
	  END { tile = cells[ARGV[1]]; top = cells[ARGV[2]]; \
	    printf "LANES=%d: 12 x %d + %d = %d cells\n", $(LANES), tile, top, 12 * tile + top }' \
	  $(BUILD)/rr_tile/synth/rr_tile.counts $(BUILD)/rr_core/synth/rr_core.counts

include tools/tools.mk
-include flow/layout.mk
include flow/tables.mk
-include flow/eco.mk
-include tools/eco.mk
-include tools/layout.mk
-include tools/bench.mk
-include tools/scan.mk
-include tools/reset.mk
-include flow/handoff.mk
-include tools/handoff.mk
-include flow/spares.mk
-include flow/spare_checks.mk
-include flow/spare_docs.mk
-include tools/spares.mk
-include flow/stall.mk
-include tools/stall.mk
-include flow/stall_checks.mk

equivalence-tile: $(TILE_EQUIVALENCE)
equivalence-core: $(CORE_EQUIVALENCE)

# ----------------------------------------------------------------------------
# Tests
# ----------------------------------------------------------------------------
# Each suite is run in turn and counted; the last line is the tally.
TEST_SUITES = model tile-unit host-unit bench-verilator bench-simulator reset-check

UNIT_FLAGS = --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
             -Wno-TIMESCALEMOD -Wno-ZERODLY -j $(THREADS)

.PHONY: test model tile-unit host-unit
test:
	@passed=0; failed=0; \
	for suite in $(TEST_SUITES); do \
	  if $(MAKE) -s $$suite > $(BUILD)/test.$$suite.log 2>&1; then \
	    passed=$$((passed + 1)); echo "PASS $$suite"; \
	  else \
	    failed=$$((failed + 1)); echo "FAIL $$suite (log $(BUILD)/test.$$suite.log)"; \
	    tail -n 20 $(BUILD)/test.$$suite.log; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

model:
	python3 -m unittest discover -s model -p 'test_*.py'

tile-unit:
	@mkdir -p $(BUILD)/unit/tile
	verilator $(UNIT_FLAGS) --top-module rr_tile_unit_tb --Mdir $(BUILD)/unit/tile/obj -o tb \
	  $(TILE_RTL) tb/models/ICGx2_ASAP7_75t_R.v tb/tile/rr_tile_unit_tb.sv > $(BUILD)/unit/tile/build.log 2>&1
	$(BUILD)/unit/tile/obj/tb | tee $(BUILD)/unit/tile/run.log | tail -n 3
	tail -n 20 $(BUILD)/unit/tile/run.log | grep -q '^BENCH PASS'

# The sources and folder can be set, so that the patched copies of
# release 1.1 run in the same rule.
HOST_UNIT_DIR     = $(BUILD)/unit/host
HOST_UNIT_SOURCES = rtl/common/rr_pkg.sv rtl/common/rr_sync.sv rtl/common/rr_clock_gate.sv rtl/top/rr_reset.sv \
                    rtl/top/rr_ahb_slave.sv rtl/top/rr_register_block.sv rtl/top/rr_host.sv \
                    tb/models/ICGx2_ASAP7_75t_R.v tb/host/rr_host_unit_tb.sv

host-unit:
	@mkdir -p $(HOST_UNIT_DIR)
	verilator $(UNIT_FLAGS) --top-module rr_host_unit_tb --Mdir $(HOST_UNIT_DIR)/obj -o tb \
	  $(HOST_UNIT_SOURCES) > $(HOST_UNIT_DIR)/build.log 2>&1
	$(HOST_UNIT_DIR)/obj/tb | tee $(HOST_UNIT_DIR)/run.log | tail -n 3
	tail -n 20 $(HOST_UNIT_DIR)/run.log | grep -q '^BENCH PASS'

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
CI_OUT = $(BUILD)/ci

.PHONY: ci-signoff-sources ci-flow ci-floorplan ci-early signoff
# The sources of the current release: the patched copies of release 1.3 at
# the top, and the tile, which release 1.3 keeps from 1.2. CI runs this
# beside the flow, so its cores are fixed.
CI_SIGNOFF_JOBS = 6

ci-signoff-sources:
	$(MAKE) stall-sources
	signoff run signoff/rr_core_stall.toml --only lock,design,bench,coverage,mutants -j $(CI_SIGNOFF_JOBS) \
	  --out $(CI_OUT)/rr_core_stall_sources
	signoff run signoff/rr_tile_spares.toml --only lock,design,bench,coverage,mutants -j $(CI_SIGNOFF_JOBS) \
	  --out $(CI_OUT)/rr_tile_spares_sources

# The flow at full size through routing at both levels, the ECO of release
# 1.1 to its final database, the spare stages of release 1.2 with their
# checks, the metal-only ECO of release 1.3 with its patch and top row
# checks, the equivalence of the netlists, the floorplan check, the
# constraints on the placed DEFs, and the final slack and router markers
# of every routed database against the open items.
# The top is synthesized in a make of its own once the tile's views exist,
# because the view is found when the Makefile is read.
ci-flow:
	$(MAKE) synth-tile equivalence-tile
	$(MAKE) tile-final
	$(MAKE) synth-core equivalence-core
	$(MAKE) core-final bump-sources-check
	$(MAKE) eco-ci
	$(MAKE) spares-ci
	$(MAKE) stall-ci
	$(MAKE) tile-scan core-scan scan-ports
	$(MAKE) ci-floorplan
	$(MAKE) ci-early
	$(MAKE) ci-gate

# The gate holds the final slack and router markers of every database that
# CI routes to the open items. Three copies of the 1.3 top's reports must
# fail it: one with a router marker added, one with a negative hold slack,
# and one with its listed setup miss made worse.
GATE_LAYOUTS = rr_tile rr_core rr_core-eco rr_tile-spares rr_core-spares rr_core-stall
GATE_BROKEN  = $(BUILD)/gate_broken
GATE_COPIES  = marker hold setup
GATE_MARKER  = violation type: Short\n\tsrcs: net1 net2\n\tbbox = ( 10.0, 10.0 ) - ( 10.1, 10.1 ) on Layer M3\n

.PHONY: ci-gate
ci-gate:
	python3 flow/check_gate.py $(GATE_LAYOUTS)
	rm -rf $(GATE_BROKEN)
	for copy in $(GATE_COPIES); do \
	  mkdir -p $(GATE_BROKEN)/$$copy/stall/layout/reports; \
	  cp $(STALL_LAYOUT)/reports/final_figures.txt $(STALL_LAYOUT)/reports/stall_2_check.rpt \
	    $(GATE_BROKEN)/$$copy/stall/layout/reports/; \
	done
	printf '$(GATE_MARKER)' >> $(GATE_BROKEN)/marker/stall/layout/reports/stall_2_check.rpt
	sed -i 's/^hold_fast_ps .*/hold_fast_ps -1.0/' $(GATE_BROKEN)/hold/stall/layout/reports/final_figures.txt
	sed -i 's/^setup_slow_ps .*/setup_slow_ps -6.0/' $(GATE_BROKEN)/setup/stall/layout/reports/final_figures.txt
	for copy in $(GATE_COPIES); do \
	  ! python3 flow/check_gate.py --build $(GATE_BROKEN)/$$copy rr_core-stall > $(GATE_BROKEN)/$$copy.log || exit 1; \
	done
	grep -qx 'FAIL rr_core-stall: 1 router markers in stall_2_check.rpt' $(GATE_BROKEN)/marker.log
	grep -qx 'FAIL rr_core-stall: hold_fast_ps = -1.0 ps' $(GATE_BROKEN)/hold.log
	grep -qx 'FAIL rr_core-stall: setup_slow_ps = -6.0 ps' $(GATE_BROKEN)/setup.log
	test $$(grep -c '^FAIL rr_core-stall' $(GATE_BROKEN)/marker.log) = 1
	test $$(grep -c '^FAIL rr_core-stall' $(GATE_BROKEN)/hold.log) = 1
	test $$(grep -c '^FAIL rr_core-stall' $(GATE_BROKEN)/setup.log) = 1
	@echo "PASS  gate: the 1.3 top's copy with one router marker fails"
	@echo "PASS  gate: the 1.3 top's copy with one negative hold slack fails"
	@echo "PASS  gate: the 1.3 top's copy with its setup miss at -6.0 ps fails"

# The floorplan check's verdicts are held to the open items by the gate.
ci-floorplan: $(TILE_LAYOUT)/6_place.odb $(CORE_LAYOUT)/6_place.odb
	-LAYOUT_LEVEL=rr_tile $(VIEW_RUN) flow/check_floorplan.tcl > $(TILE_LAYOUT)/check_floorplan.log 2>&1
	-LAYOUT_LEVEL=rr_core $(VIEW_RUN) flow/check_floorplan.tcl > $(CORE_LAYOUT)/check_floorplan.log 2>&1

ci-early:
	signoff run signoff/rr_tile.toml --early build/rr_tile/layout/6_place.def --out $(CI_OUT)/rr_tile_early
	signoff run signoff/rr_core.toml --early build/rr_core/layout/6_place.def --out $(CI_OUT)/rr_core_early

# Whole sign-off of the current release, 1.3: the 1.2 tile, then the
# metal-only ECO of the top on the routed 1.2 top, then the own checks on
# the 1.3 database. The 1.0 tile and top, the 1.1 ECO and the 1.2 top are
# rebuilt as its start databases. Each level is made in a make of its own,
# which finds the views of the one before. RELEASE=1 applies the release
# bars to both runs.
SIGNOFF_JOBS  ?= 8
SIGNOFF_FLAGS  = -j $(SIGNOFF_JOBS) $(if $(RELEASE),--release)

signoff:
	$(MAKE) tile-final
	$(MAKE) core-final tile-scan core-scan reset-check
	$(MAKE) eco eco-sources eco-reset-check
	$(MAKE) spares
	$(MAKE) stall stall-sources stall-synth
	signoff run signoff/rr_tile_spares.toml $(SIGNOFF_FLAGS) --out build/signoff/rr_tile-spares
	signoff run signoff/rr_core_stall.toml $(SIGNOFF_FLAGS) --out build/signoff/rr_core-stall
	$(MAKE) stall-own-checks

# Release 1.2 as it was signed off: the spare databases of the tile and the
# top, then the own checks on both.
.PHONY: signoff-1.2
signoff-1.2:
	$(MAKE) tile-final
	$(MAKE) core-final tile-scan core-scan reset-check
	$(MAKE) eco eco-sources eco-reset-check
	$(MAKE) spares
	signoff run signoff/rr_tile_spares.toml $(SIGNOFF_FLAGS) --out build/signoff/rr_tile-spares
	signoff run signoff/rr_core_spares.toml $(SIGNOFF_FLAGS) --out build/signoff/rr_core-spares
	$(MAKE) spare-own-checks

# Release 1.1 as it was signed off: rr_tile and the ECO of rr_core on the
# routed 1.0 top, then the own checks on the ECO database.
.PHONY: signoff-1.1
signoff-1.1:
	$(MAKE) tile-final
	$(MAKE) core-final tile-scan core-scan reset-check
	$(MAKE) eco eco-sources eco-reset-check
	signoff run signoff/rr_tile.toml $(SIGNOFF_FLAGS) --out build/signoff/rr_tile
	signoff run signoff/rr_core_eco.toml $(SIGNOFF_FLAGS) --out build/signoff/rr_core-eco
	$(MAKE) eco-checks

# Release 1.0 as it was signed off: rr_tile and the 1.0 top.
.PHONY: signoff-1.0
signoff-1.0:
	$(MAKE) tile-final
	$(MAKE) core-final tile-scan core-scan reset-check
	signoff run signoff/rr_tile.toml $(SIGNOFF_FLAGS) --out build/signoff/rr_tile
	signoff run signoff/rr_core.toml $(SIGNOFF_FLAGS) --out build/signoff/rr_core
	$(MAKE) core-own-checks

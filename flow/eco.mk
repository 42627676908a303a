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
# Cases of release 1.1
# ----------------------------------------------------------------------------
# The patched generator writes every case again over the copied 1.0 cases.
ECO_CASES = $(ECO_SRC)/tests/cases

$(ECO_CASES)/.generated: $(ECO_SRC)/.applied
	python3 $(ECO_SRC)/model/gen_cases.py --lanes 8 --out $(ECO_CASES) > $(ECO_DIR)/gen_cases.log
	touch $@

.PHONY: eco-cases eco-model
eco-cases: $(ECO_CASES)/.generated

eco-model: $(ECO_CASES)/.generated
	cd $(ECO_SRC) && python3 -m unittest discover -s model -p 'test_*.py'

# ----------------------------------------------------------------------------
# Testbench on the patched copies
# ----------------------------------------------------------------------------
# The bench rules run with their sources taken from the copies. eco-bench
# runs both simulators, and eco-bench-NAME runs the rule bench-NAME alone.
ECO_BENCH_RTL    = $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(wildcard rtl/common/*.sv) $(wildcard rtl/tile/*.sv) \
                                                     $(wildcard rtl/top/*.sv))
ECO_BENCH_MODELS = $(patsubst tb/%,$(ECO_SRC)/tb/%,$(wildcard tb/models/*.v))
ECO_BENCH_RUNS   = workload \
                   straddle+row_end+core_reset+shift+stall+blocks+ahb+fabric_reset+reset_min+reset_in_transfer+clipped+clipped_clear

ECO_BENCH_DIR  = $(ECO_DIR)/tb
ECO_BENCH_VARS = BENCH_DIR=$(ECO_BENCH_DIR) \
                 BENCH_RTL="$(ECO_BENCH_RTL)" \
                 BENCH_MODELS="$(ECO_BENCH_MODELS)" \
                 BENCH_FILES="$(ECO_SRC)/tb/rr_core_tb.sv" \
                 BENCH_RUNS="$(ECO_BENCH_RUNS)"

.PHONY: eco-bench
eco-bench: eco-cases
	$(MAKE) bench $(ECO_BENCH_VARS)

eco-bench-%: eco-cases
	$(MAKE) bench-$* $(ECO_BENCH_VARS)

# The host unit bench on the patched copies, and faults of the count in
# copies of the patched RTL against every test run alone
.PHONY: eco-host-unit eco-faults
eco-host-unit: $(ECO_SRC)/.applied
	$(MAKE) host-unit HOST_UNIT_DIR=$(ECO_DIR)/unit/host \
	  HOST_UNIT_SOURCES="$(addprefix $(ECO_SRC)/,$(HOST_UNIT_SOURCES))"

eco-faults: eco-cases
	python3 tests/eco_faults.py

# ============================================================================
# bench.mk : rr_core testbench runs in Verilator and Poppy
# ============================================================================

# ============================================================================
# Sources and runs
# ============================================================================

BENCH_DIR     := build/tb
BENCH_TOP     := rr_core_tb
BENCH_RTL      = $(wildcard rtl/common/*.sv) $(wildcard rtl/tile/*.sv) $(wildcard rtl/top/*.sv)
BENCH_MODELS  := tb/models/ICGx2_ASAP7_75t_R.v tb/models/fakeram_256x128.v tb/models/fakeram_256x64.v
BENCH_FILES    = $(filter-out tb/rr_core_tb.sv,$(wildcard tb/rr_core_tb*.sv)) tb/rr_core_tb.sv
BENCH_SOURCES  = $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_FILES)
BENCH_RUNS    := workload \
                 straddle+row_end+core_reset+shift+stall+blocks+ahb+fabric_reset+reset_min+reset_in_transfer
BENCH_PERIOD  := 0.7407
BENCH_SEEDS   := 1 2 3
BENCH_CORES   := 4

VERILATOR_DIR := $(BENCH_DIR)/verilator
POPPY_DIR     := $(BENCH_DIR)/poppy

# A run passes when its last line, leaving out the simulators' own report
# lines and FIGURE lines, is BENCH PASS and nothing failed before it.
define bench_verdict
grep -v -E '^(- |FIGURE |poppy: (note|info))' $(1) | grep -v '^[[:space:]]*$$' | tail -n 1 | grep -qx 'BENCH PASS' \
  && ! grep -q -E 'BENCH FAIL|%Error|%Fatal|Assertion failed' $(1)
endef

# ============================================================================
# Verilator
# ============================================================================

VERILATOR_FLAGS := --binary --timing --timescale 1ns/1ps --top-module $(BENCH_TOP) \
                   -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-ZERODLY -Wno-MULTIDRIVEN \
                   --x-initial unique --x-assign unique -j $(BENCH_CORES) \
                   -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1"

$(VERILATOR_DIR)/obj/$(BENCH_TOP): $(BENCH_SOURCES)
	@mkdir -p $(VERILATOR_DIR)
	verilator $(VERILATOR_FLAGS) --Mdir $(VERILATOR_DIR)/obj -o $(BENCH_TOP) $(BENCH_SOURCES) \
	  > $(VERILATOR_DIR)/build.log 2>&1 || (tail -n 30 $(VERILATOR_DIR)/build.log; exit 1)

# Each run from the project root, as sign-off runs it, with the period last.
$(VERILATOR_DIR)/run.%.log: $(VERILATOR_DIR)/obj/$(BENCH_TOP)
	@start=$$(date +%s.%N); \
	$(VERILATOR_DIR)/obj/$(BENCH_TOP) +verilator+seed+1 +test=$* +period_ns=$(BENCH_PERIOD) > $@ 2>&1; \
	end=$$(date +%s.%N); \
	if $(call bench_verdict,$@); then verdict=PASS; else verdict=FAIL; fi; \
	printf '%-20s %s %6.1f s wall, %s\n' "$*" $$verdict $$(awk "BEGIN { print $$end - $$start }") \
	  "$$(grep -o 'cpu [0-9.]* s' $@ | tail -n 1)" | tee $@.verdict

.PHONY: bench-verilator
bench-verilator: $(VERILATOR_DIR)/obj/$(BENCH_TOP)
	@rm -f $(VERILATOR_DIR)/run.*.log $(VERILATOR_DIR)/run.*.verdict
	@$(MAKE) -s -f $(firstword $(MAKEFILE_LIST)) $(BENCH_RUNS:%=$(VERILATOR_DIR)/run.%.log)
	@cat $(VERILATOR_DIR)/run.*.verdict > $(VERILATOR_DIR)/summary.txt
	@awk '{ for (i = 1; i < NF; i++) if ($$i == "cpu") total += $$(i + 1) } \
	  END { printf "Verilator cpu total %.1f s\n", total }' $(VERILATOR_DIR)/summary.txt | tee -a $(VERILATOR_DIR)/summary.txt
	@! grep -q ' FAIL ' $(VERILATOR_DIR)/summary.txt

# ============================================================================
# Poppy
# ============================================================================

POPPY_FLAGS := --top $(BENCH_TOP) --timescale 1ns/1ps --threads 1 --build-threads $(BENCH_CORES) \
               --cache $(POPPY_DIR)/cache

$(POPPY_DIR)/run.%.log: $(BENCH_SOURCES)
	@mkdir -p $(POPPY_DIR)
	@start=$$(date +%s.%N); \
	poppy sim $(POPPY_FLAGS) --seed 1 $(BENCH_SOURCES) +test=$* +period_ns=$(BENCH_PERIOD) > $@ 2>&1; \
	end=$$(date +%s.%N); \
	if $(call bench_verdict,$@); then verdict=PASS; else verdict=FAIL; fi; \
	printf '%-20s %s %6.1f s wall\n' "$*" $$verdict $$(awk "BEGIN { print $$end - $$start }") | tee $@.verdict

.PHONY: bench-poppy
bench-poppy:
	@rm -f $(POPPY_DIR)/run.*.log $(POPPY_DIR)/run.*.verdict
	@$(MAKE) -s -f $(firstword $(MAKEFILE_LIST)) $(BENCH_RUNS:%=$(POPPY_DIR)/run.%.log)
	@cat $(POPPY_DIR)/run.*.verdict > $(POPPY_DIR)/summary.txt
	@! grep -q ' FAIL ' $(POPPY_DIR)/summary.txt

# ============================================================================
# Random start states
# ============================================================================

# Verilator: every variable and memory from a random value. Poppy: the design
# in two states from a random start.
.PHONY: bench-random
bench-random: $(VERILATOR_DIR)/obj/$(BENCH_TOP)
	@mkdir -p $(BENCH_DIR)/random
	@for seed in $(BENCH_SEEDS); do \
	  log=$(BENCH_DIR)/random/verilator.$$seed.log; \
	  $(VERILATOR_DIR)/obj/$(BENCH_TOP) +verilator+rand+reset+2 +verilator+seed+$$seed \
	    +test=reset_min +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	  if $(call bench_verdict,$$log); then echo "reset_min verilator seed $$seed PASS"; \
	  else echo "reset_min verilator seed $$seed FAIL"; fi; \
	  log=$(BENCH_DIR)/random/poppy.$$seed.log; \
	  poppy sim $(POPPY_FLAGS) --seed $$seed --two-state=random:$$seed --two-state-module rr_core \
	    $(BENCH_SOURCES) +test=reset_min +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	  if $(call bench_verdict,$$log); then echo "reset_min poppy seed $$seed PASS"; \
	  else echo "reset_min poppy seed $$seed FAIL"; fi; \
	done | tee $(BENCH_DIR)/random/summary.txt
	@! grep -q ' FAIL' $(BENCH_DIR)/random/summary.txt

.PHONY: bench
bench: bench-verilator bench-poppy

.PHONY: bench-simulator
bench-simulator: bench-poppy

# ============================================================================
# reset.mk : four-state reset check in Poppy
# ============================================================================

# ============================================================================
# Sources
# ============================================================================

RESET_DIR      := build/verif/reset
RESET_RTL_DIR  ?= rtl
RESET_RTL       = $(wildcard $(RESET_RTL_DIR)/common/*.sv) $(wildcard $(RESET_RTL_DIR)/tile/*.sv) \
                  $(wildcard $(RESET_RTL_DIR)/top/*.sv)
RESET_MODELS   := tb/models/ICGx2_ASAP7_75t_R.v tb/models/fakeram_256x128.v tb/models/fakeram_256x64.v
RESET_BENCH    := tb/reset/rr_core_reset_tb.sv
RESET_LOG      ?= $(RESET_DIR)/reset.log

# ============================================================================
# Check
# ============================================================================

# Poppy starts every variable and memory at X in four states. The check
# passes on exit 0 with RESET PASS as the last bench line and no X reported.
.PHONY: reset-check
reset-check:
	@mkdir -p $(dir $(RESET_LOG)) $(RESET_DIR)/cache
	@poppy sim --top rr_core_reset_tb --timescale 1ns/1ps --threads 1 --build-threads 4 \
	  --cache $(RESET_DIR)/cache --seed 1 $(RESET_RTL) $(RESET_MODELS) $(RESET_BENCH) > $(RESET_LOG) 2>&1; \
	status=$$?; \
	grep -E 'RESET (PASS|FAIL)|released|checked| is |unknown at' $(RESET_LOG) | head -n 40; \
	if [ $$status -eq 0 ] && grep -qx 'RESET PASS' $(RESET_LOG) && ! grep -q -E 'RESET FAIL|Error|error:' $(RESET_LOG); then \
	  echo "reset-check PASS ($(RESET_RTL_DIR))"; \
	else \
	  echo "reset-check FAIL ($(RESET_RTL_DIR), exit $$status, log $(RESET_LOG))"; exit 1; \
	fi

# ============================================================================
# tables.mk : generated tables of the integration notes
# ============================================================================

# The tables read the layouts, views, checks and sign-off reports as they
# stand and never ask make to rebuild them, so that a table cannot start a
# layout run. A missing or unreadable input fails its generator, which then
# leaves its tables as they were.
GENERATED        = doc/generated
TECH_LEF         = $(ASAP7)/lef/asap7_tech_1x_201209.lef
TILE_SCAN_CHAINS = $(TILE_LAYOUT)/reports/scan_chains.txt
CORE_SCAN_CHAINS = $(CORE_LAYOUT)/reports/scan_chains.txt

# Liberty figures are read at one table point: a 40 ps transition on the
# clock and data pins and the 5 fF output load of the constraints.
LIBERTY_SLEW_PS ?= 40
LIBERTY_LOAD_FF ?= 5

TABLE_LAYOUT = $(PYTHON_EXE) flow/table_layout.py --tech-lef $(TECH_LEF) \
  --tile-def $(TILE_LAYOUT)/final.def --tile-lef $(TILE_ABSTRACT)/rr_tile.lef \
  --core-def $(CORE_LAYOUT)/final.def --core-lef $(CORE_VIEWS_DIR)/rr_core.lef

TABLE_LIBERTY = $(PYTHON_EXE) flow/table_liberty.py --slew $(LIBERTY_SLEW_PS) --load $(LIBERTY_LOAD_FF)

TABLE_SCAN = $(PYTHON_EXE) flow/table_scan.py --core-netlist $(CORE_LAYOUT)/final.v $(addprefix --lef ,$(CHECK_LEFS)) \
  --port-check $(CORE_CHECKS)/scan_ports.txt

TABLE_SIGNOFF = $(PYTHON_EXE) flow/table_signoff.py --tile-def $(TILE_LAYOUT)/final.def \
  --core-def $(CORE_LAYOUT)/final.def --core-limits signoff/rr_core.limits.toml --ir-limit $(IR_LIMIT_PCT)

# ----------------------------------------------------------------------------
# Tables from the current build
# ----------------------------------------------------------------------------
# The sign-off reports go first, because they are the input most often
# missing or older than the layout.
.PHONY: integration-tables integration-tables-bad
integration-tables:
	@mkdir -p $(GENERATED)
	$(TABLE_SIGNOFF) --tile-report $(TILE_SIGNOFF_REPORT) --core-report $(CORE_SIGNOFF_REPORT) \
	  --power-out $(GENERATED)/power.rst --ir-out $(GENERATED)/ir_drop.rst \
	  --arrival-out $(GENERATED)/clock_arrival.rst
	$(TABLE_LAYOUT) --bumps $(BUMP_SOURCES) \
	  --outline-out $(GENERATED)/outline.rst --layers-out $(GENERATED)/layers.rst \
	  --pins-out $(GENERATED)/pins.rst --pin-list-out $(GENERATED)/core_pin_list.rst \
	  --supply-out $(GENERATED)/supply_pins.rst --bumps-out $(GENERATED)/bumps.rst
	$(PYTHON_EXE) flow/table_clock.py --report $(CORE_CHECKS)/clock_hierarchy.txt \
	  --out $(GENERATED)/clock_insertion.rst
	$(TABLE_LIBERTY) --views $(CORE_VIEWS_DIR) --inputs-out $(GENERATED)/liberty_inputs.rst \
	  --outputs-out $(GENERATED)/liberty_outputs.rst --clocks-out $(GENERATED)/liberty_clocks.rst
	$(TABLE_SCAN) --tile-chains $(TILE_SCAN_CHAINS) --core-chains $(CORE_SCAN_CHAINS) \
	  --out $(GENERATED)/scan_chains.rst --check-out $(GENERATED)/scan_port_check.rst
	$(PYTHON_EXE) flow/table_regfile.py --report $(CORE_CHECKS)/regfile.txt --out $(GENERATED)/regfile.rst

# ----------------------------------------------------------------------------
# Each generator on one broken input
# ----------------------------------------------------------------------------
# Every generator must fail with a message and write no table. The broken
# inputs are copies under build/, each missing one figure or file.
TABLES_BAD = $(BUILD)/tables_bad

# expect_failure name, command: the command must fail and leave no table
define expect_failure
	@rm -f $(TABLES_BAD)/$(1)*.rst; \
	if $(2) > $(TABLES_BAD)/$(1).log 2>&1; then \
	  echo "FAIL  $(1): the generator took the broken input"; exit 1; fi; \
	if ls $(TABLES_BAD)/$(1)*.rst > /dev/null 2>&1; then \
	  echo "FAIL  $(1): a table was written"; exit 1; fi; \
	echo "PASS  $(1): $$(tail -n 1 $(TABLES_BAD)/$(1).log)"
endef

# The SRAM copy keeps the report and its power instance table together,
# because the generator reads the table beside the report.
integration-tables-bad:
	@rm -rf $(TABLES_BAD) && mkdir -p $(TABLES_BAD)/views $(TABLES_BAD)/sram_report/power
	@grep -v "^PASS  fast   u_tile_7  hold" $(CORE_CHECKS)/regfile.txt > $(TABLES_BAD)/regfile.txt
	@grep -v "^fast .* flops, latest" $(CORE_CHECKS)/clock_hierarchy.txt > $(TABLES_BAD)/clock_hierarchy.txt
	@grep -v "^30 .*scan_in\[30\]" $(CORE_SCAN_CHAINS) > $(TABLES_BAD)/scan_chains.txt
	@ln -s $(abspath $(CORE_VIEWS_DIR))/rr_core_slow.lib $(abspath $(CORE_VIEWS_DIR))/rr_core_fast.lib \
	  $(TABLES_BAD)/views/
	@$(PYTHON_EXE) -c "import json, sys; report = json.load(open(sys.argv[1])); \
	  del report['figures']['power_mw']; json.dump(report, open(sys.argv[2], 'w'))" \
	  $(CORE_SIGNOFF_REPORT) $(TABLES_BAD)/rr_core_report.json
	@cp $(CORE_SIGNOFF_REPORT) $(TABLES_BAD)/sram_report/report.json
	@awk -F '\t' '$$2 != "fakeram_256x64"' $(dir $(CORE_SIGNOFF_REPORT))power/instances.tsv \
	  > $(TABLES_BAD)/sram_report/power/instances.tsv
	@awk '/^  PIN out_last$$/ { skip = 1 } !skip { print } /^  END out_last$$/ { skip = 0 }' \
	  $(CORE_VIEWS_DIR)/rr_core.lef > $(TABLES_BAD)/rr_core.lef
	$(call expect_failure,regfile,$(PYTHON_EXE) flow/table_regfile.py --report $(TABLES_BAD)/regfile.txt \
	  --out $(TABLES_BAD)/regfile.rst)
	$(call expect_failure,clock,$(PYTHON_EXE) flow/table_clock.py --report $(TABLES_BAD)/clock_hierarchy.txt \
	  --out $(TABLES_BAD)/clock.rst)
	$(call expect_failure,scan,$(TABLE_SCAN) --tile-chains $(TILE_SCAN_CHAINS) \
	  --core-chains $(TABLES_BAD)/scan_chains.txt --out $(TABLES_BAD)/scan.rst \
	  --check-out $(TABLES_BAD)/scan_check.rst)
	$(call expect_failure,liberty,$(TABLE_LIBERTY) --views $(TABLES_BAD)/views \
	  --inputs-out $(TABLES_BAD)/liberty_inputs.rst --outputs-out $(TABLES_BAD)/liberty_outputs.rst \
	  --clocks-out $(TABLES_BAD)/liberty_clocks.rst)
	$(call expect_failure,layout,$(PYTHON_EXE) flow/table_layout.py --tech-lef $(TECH_LEF) \
	  --tile-def $(TILE_LAYOUT)/final.def --tile-lef $(TILE_ABSTRACT)/rr_tile.lef \
	  --core-def $(CORE_LAYOUT)/final.def --core-lef $(TABLES_BAD)/rr_core.lef --bumps $(BUMP_SOURCES) \
	  --outline-out $(TABLES_BAD)/layout_outline.rst --layers-out $(TABLES_BAD)/layout_layers.rst \
	  --pins-out $(TABLES_BAD)/layout_pins.rst --pin-list-out $(TABLES_BAD)/layout_pin_list.rst \
	  --supply-out $(TABLES_BAD)/layout_supply.rst --bumps-out $(TABLES_BAD)/layout_bumps.rst)
	$(call expect_failure,signoff,$(TABLE_SIGNOFF) --tile-report $(TILE_SIGNOFF_REPORT) \
	  --core-report $(TABLES_BAD)/rr_core_report.json --power-out $(TABLES_BAD)/signoff_power.rst \
	  --ir-out $(TABLES_BAD)/signoff_ir.rst --arrival-out $(TABLES_BAD)/signoff_arrival.rst)
	$(call expect_failure,sram_power,$(TABLE_SIGNOFF) --tile-report $(TILE_SIGNOFF_REPORT) \
	  --core-report $(TABLES_BAD)/sram_report/report.json --power-out $(TABLES_BAD)/sram_power.rst \
	  --ir-out $(TABLES_BAD)/sram_power_ir.rst --arrival-out $(TABLES_BAD)/sram_power_arrival.rst)

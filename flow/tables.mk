# ============================================================================
# tables.mk : generated tables of the integration notes
# ============================================================================

# The tables read the layouts, views, checks and sign-off reports as they
# stand and never ask make to rebuild them, so that a table cannot start a
# layout run. A missing or unreadable input fails its generator, which then
# leaves its tables as they were.
TECH_LEF         = $(ASAP7)/lef/asap7_tech_1x_201209.lef
TILE_SCAN_CHAINS = $(TILE_LAYOUT)/reports/scan_chains.txt

# Liberty figures are read at one table point: a 40 ps transition on the
# clock and data pins and the 5 fF output load of the constraints.
LIBERTY_SLEW_PS ?= 40
LIBERTY_LOAD_FF ?= 5

# ----------------------------------------------------------------------------
# Build of the core
# ----------------------------------------------------------------------------
# Release 1.0 by default. Each release target sets its own, and any of them
# can be given on the command line, for example a folder to try the tables in.
GENERATED              ?= doc/generated
TABLES_CORE_LAYOUT     ?= $(CORE_LAYOUT)
TABLES_CORE_CHECKS     ?= $(CORE_CHECKS)
TABLES_CORE_REPORT     ?= $(CORE_SIGNOFF_REPORT)
TABLES_CORE_NAME       ?= rr_core
TABLES_VIEWS_REFERENCE ?=
TABLES_CORE_VIEWS       = $(TABLES_CORE_LAYOUT)/views
TABLES_CORE_CHAINS      = $(TABLES_CORE_LAYOUT)/reports/scan_chains.txt
TABLES_TILE_NAME        = rr_tile

# Release 1.1, the ECO of the routed 1.0 top. The tile is that of 1.0.
ECO_TABLES_OUT    ?= doc/generated/1v1
ECO_TABLES_CHECKS ?= build/eco/checks
ECO_TABLES_REPORT ?= build/signoff/rr_core-eco/report.json

TABLE_LAYOUT = $(PYTHON_EXE) flow/table_layout.py --tech-lef $(TECH_LEF) \
  --tile-def $(TILE_LAYOUT)/final.def --tile-lef $(TILE_ABSTRACT)/rr_tile.lef \
  --core-def $(TABLES_CORE_LAYOUT)/final.def --bumps $(BUMP_SOURCES)

TABLE_LIBERTY = $(PYTHON_EXE) flow/table_liberty.py --slew $(LIBERTY_SLEW_PS) --load $(LIBERTY_LOAD_FF)

TABLE_SCAN = $(PYTHON_EXE) flow/table_scan.py --core-netlist $(TABLES_CORE_LAYOUT)/final.v \
  $(addprefix --lef ,$(CHECK_LEFS)) --tile-chains $(TILE_SCAN_CHAINS)

TABLE_SIGNOFF = $(PYTHON_EXE) flow/table_signoff.py --tile-report $(TILE_SIGNOFF_REPORT) --tile-name $(TABLES_TILE_NAME) \
  --tile-def $(TILE_LAYOUT)/final.def --core-def $(TABLES_CORE_LAYOUT)/final.def \
  --core-name $(TABLES_CORE_NAME) --core-limits signoff/rr_core.limits.toml --ir-limit $(IR_LIMIT_PCT)

# ----------------------------------------------------------------------------
# Tables of one build
# ----------------------------------------------------------------------------
# The sign-off reports go first, because they are the input most often
# missing or older than the layout.
define integration_tables
	@mkdir -p $(GENERATED)
	$(TABLE_SIGNOFF) --core-report $(TABLES_CORE_REPORT) \
	  --power-out $(GENERATED)/power.rst --ir-out $(GENERATED)/ir_drop.rst \
	  --arrival-out $(GENERATED)/clock_arrival.rst
	$(TABLE_LAYOUT) --core-lef $(TABLES_CORE_VIEWS)/rr_core.lef \
	  --outline-out $(GENERATED)/outline.rst --layers-out $(GENERATED)/layers.rst \
	  --pins-out $(GENERATED)/pins.rst --pin-list-out $(GENERATED)/core_pin_list.rst \
	  --supply-out $(GENERATED)/supply_pins.rst --bumps-out $(GENERATED)/bumps.rst
	$(PYTHON_EXE) flow/table_clock.py --report $(TABLES_CORE_CHECKS)/clock_hierarchy.txt \
	  --out $(GENERATED)/clock_insertion.rst
	$(TABLE_LIBERTY) --views $(TABLES_CORE_VIEWS) --inputs-out $(GENERATED)/liberty_inputs.rst \
	  --outputs-out $(GENERATED)/liberty_outputs.rst --clocks-out $(GENERATED)/liberty_clocks.rst
	$(TABLE_SCAN) --core-chains $(TABLES_CORE_CHAINS) --port-check $(TABLES_CORE_CHECKS)/scan_ports.txt \
	  --out $(GENERATED)/scan_chains.rst --check-out $(GENERATED)/scan_port_check.rst
	$(PYTHON_EXE) flow/table_regfile.py --report $(TABLES_CORE_CHECKS)/regfile.txt --out $(GENERATED)/regfile.rst
	$(PYTHON_EXE) flow/table_views.py --views $(TABLES_CORE_VIEWS) --gds $(TABLES_CORE_LAYOUT)/final.gds \
	  $(TABLES_VIEWS_REFERENCE) --out $(GENERATED)/views.rst
endef

# Release 1.1
ECO_TABLES = integration-tables-1v1 integration-tables-bad-1v1

$(ECO_TABLES): GENERATED              = $(ECO_TABLES_OUT)
$(ECO_TABLES): TABLES_CORE_LAYOUT     = $(ECO_LAYOUT)
$(ECO_TABLES): TABLES_CORE_CHECKS     = $(ECO_TABLES_CHECKS)
$(ECO_TABLES): TABLES_CORE_REPORT     = $(ECO_TABLES_REPORT)
$(ECO_TABLES): TABLES_CORE_NAME       = rr_core-eco
$(ECO_TABLES): TABLES_VIEWS_REFERENCE = --reference-views $(CORE_VIEWS_DIR) --reference-gds $(CORE_LAYOUT)/final.gds
$(ECO_TABLES): export TABLES_TARGET   = integration-tables-1v1

# Release 1.3, against the views of release 1.2
STALL_TABLES = integration-tables-1v3

$(STALL_TABLES): GENERATED              = doc/generated/1v3
$(STALL_TABLES): TABLES_CORE_LAYOUT     = build/stall/layout
$(STALL_TABLES): TABLES_CORE_CHECKS     = build/stall/checks/levels
$(STALL_TABLES): TABLES_CORE_REPORT     = build/signoff/rr_core-stall/report.json
$(STALL_TABLES): TABLES_CORE_NAME       = rr_core-stall
$(STALL_TABLES): TABLES_VIEWS_REFERENCE = --reference-views build/spares/rr_core/layout/views \
                                          --reference-gds build/spares/rr_core/layout/final.gds
$(STALL_TABLES): TILE_LAYOUT            = build/spares/rr_tile/layout
$(STALL_TABLES): TILE_SIGNOFF_REPORT    = build/signoff/rr_tile-spares/report.json
$(STALL_TABLES): TABLES_TILE_NAME       = rr_tile-spares
# The 1.2 tile keeps the chains of the 1.0 tile: its spare flops join none.
$(STALL_TABLES): TILE_SCAN_CHAINS       = build/rr_tile/layout/reports/scan_chains.txt
$(STALL_TABLES): export TABLES_TARGET   = integration-tables-1v3

.PHONY: integration-tables integration-tables-1v1 integration-tables-1v3 integration-tables-bad integration-tables-bad-1v1
integration-tables:
	$(integration_tables)

integration-tables-1v1:
	$(integration_tables)

integration-tables-1v3:
	$(integration_tables)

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
define integration_tables_bad
	@rm -rf $(TABLES_BAD) && mkdir -p $(TABLES_BAD)/views $(TABLES_BAD)/sram_report/power
	@grep -v "^PASS  fast   u_tile_7  hold" $(TABLES_CORE_CHECKS)/regfile.txt > $(TABLES_BAD)/regfile.txt
	@grep -v "^fast .* flops, latest" $(TABLES_CORE_CHECKS)/clock_hierarchy.txt > $(TABLES_BAD)/clock_hierarchy.txt
	@grep -v "^30 .*scan_in\[30\]" $(TABLES_CORE_CHAINS) > $(TABLES_BAD)/scan_chains.txt
	@ln -s $(abspath $(TABLES_CORE_VIEWS))/rr_core_slow.lib $(abspath $(TABLES_CORE_VIEWS))/rr_core_fast.lib \
	  $(TABLES_BAD)/views/
	@$(PYTHON_EXE) -c "import json, sys; report = json.load(open(sys.argv[1])); \
	  del report['figures']['power_mw']; json.dump(report, open(sys.argv[2], 'w'))" \
	  $(TABLES_CORE_REPORT) $(TABLES_BAD)/rr_core_report.json
	@cp $(TABLES_CORE_REPORT) $(TABLES_BAD)/sram_report/report.json
	@awk -F '\t' '$$2 != "fakeram_256x64"' $(dir $(TABLES_CORE_REPORT))power/instances.tsv \
	  > $(TABLES_BAD)/sram_report/power/instances.tsv
	@awk '/^  PIN out_last$$/ { skip = 1 } !skip { print } /^  END out_last$$/ { skip = 0 }' \
	  $(TABLES_CORE_VIEWS)/rr_core.lef > $(TABLES_BAD)/rr_core.lef
	$(call expect_failure,regfile,$(PYTHON_EXE) flow/table_regfile.py --report $(TABLES_BAD)/regfile.txt \
	  --out $(TABLES_BAD)/regfile.rst)
	$(call expect_failure,clock,$(PYTHON_EXE) flow/table_clock.py --report $(TABLES_BAD)/clock_hierarchy.txt \
	  --out $(TABLES_BAD)/clock.rst)
	$(call expect_failure,scan,$(TABLE_SCAN) --core-chains $(TABLES_BAD)/scan_chains.txt \
	  --port-check $(TABLES_CORE_CHECKS)/scan_ports.txt --out $(TABLES_BAD)/scan.rst \
	  --check-out $(TABLES_BAD)/scan_check.rst)
	$(call expect_failure,liberty,$(TABLE_LIBERTY) --views $(TABLES_BAD)/views \
	  --inputs-out $(TABLES_BAD)/liberty_inputs.rst --outputs-out $(TABLES_BAD)/liberty_outputs.rst \
	  --clocks-out $(TABLES_BAD)/liberty_clocks.rst)
	$(call expect_failure,layout,$(TABLE_LAYOUT) --core-lef $(TABLES_BAD)/rr_core.lef \
	  --outline-out $(TABLES_BAD)/layout_outline.rst --layers-out $(TABLES_BAD)/layout_layers.rst \
	  --pins-out $(TABLES_BAD)/layout_pins.rst --pin-list-out $(TABLES_BAD)/layout_pin_list.rst \
	  --supply-out $(TABLES_BAD)/layout_supply.rst --bumps-out $(TABLES_BAD)/layout_bumps.rst)
	$(call expect_failure,signoff,$(TABLE_SIGNOFF) --core-report $(TABLES_BAD)/rr_core_report.json \
	  --power-out $(TABLES_BAD)/signoff_power.rst --ir-out $(TABLES_BAD)/signoff_ir.rst \
	  --arrival-out $(TABLES_BAD)/signoff_arrival.rst)
	$(call expect_failure,sram_power,$(TABLE_SIGNOFF) --core-report $(TABLES_BAD)/sram_report/report.json \
	  --power-out $(TABLES_BAD)/sram_power.rst --ir-out $(TABLES_BAD)/sram_power_ir.rst \
	  --arrival-out $(TABLES_BAD)/sram_power_arrival.rst)
	$(call expect_failure,views,$(PYTHON_EXE) flow/table_views.py --views $(TABLES_BAD)/views \
	  --gds $(TABLES_CORE_LAYOUT)/final.gds --out $(TABLES_BAD)/views.rst)
endef

integration-tables-bad:
	$(integration_tables_bad)

integration-tables-bad-1v1:
	$(integration_tables_bad)

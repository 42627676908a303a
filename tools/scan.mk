# ============================================================================
# scan.mk : scan shift benches of rr_tile and rr_core in poppy
# ============================================================================

SCAN_DIR     = build/rr_tile/scan
SCAN_NETLIST = build/rr_tile/layout/final.v
SCAN_REPORT  = build/rr_tile/layout/reports/scan_chains.txt
SCAN_BENCH   = tb/scan/rr_tile_scan_tb.sv
SCAN_STDCELL = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SCAN_THREADS = 4

# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------
# The kit ships RVT models only. The LVT and SLVT copies differ in the cell
# names alone and leave out the shared primitives, which the RVT files define.
SCAN_GROUPS = AO_RVT_TT_201020 INVBUF_RVT_TT_201020 OA_RVT_TT_201020 \
              SEQ_RVT_TT_220101 SIMPLE_RVT_TT_201020
SCAN_MODELS = $(foreach group,$(SCAN_GROUPS),$(SCAN_STDCELL)/asap7sc7p5t_$(group).v) \
              $(foreach vt,L SL,$(foreach group,$(SCAN_GROUPS),$(SCAN_DIR)/cells/$(vt)_$(group).v))

$(SCAN_DIR)/cells/L_%.v: $(SCAN_STDCELL)/asap7sc7p5t_%.v
	@mkdir -p $(@D)
	sed -e '/^primitive/,/^endprimitive/d' -e 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $< > $@

$(SCAN_DIR)/cells/SL_%.v: $(SCAN_STDCELL)/asap7sc7p5t_%.v
	@mkdir -p $(@D)
	sed -e '/^primitive/,/^endprimitive/d' -e 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' $< > $@

# ----------------------------------------------------------------------------
# Chain includes
# ----------------------------------------------------------------------------
$(SCAN_DIR)/chain_params.svh: $(SCAN_REPORT) tb/scan/chain_include.py
	@mkdir -p $(@D)
	$(PYTHON_EXE) tb/scan/chain_include.py $< --params $@ --taps $(SCAN_DIR)/chain_taps.svh

$(SCAN_DIR)/chain_taps.svh: $(SCAN_DIR)/chain_params.svh

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------
# The netlist starts from X, without the models' timing. The run passes on
# exit code 0 with the bench's own PASS line.
SCAN_SIM = poppy sim -nospecify +incdir+$(SCAN_DIR) --top rr_tile_scan_tb --seed 1 \
           --threads $(SCAN_THREADS) --build-threads $(SCAN_THREADS)

$(SCAN_DIR)/scan.log: $(SCAN_NETLIST) $(SCAN_BENCH) $(SCAN_MODELS) $(SCAN_DIR)/chain_params.svh
	$(SCAN_SIM) $(SCAN_BENCH) $(SCAN_NETLIST) $(SCAN_MODELS) > $@.tmp 2>&1 \
	  && grep -q '^scan: PASS' $@.tmp || { tail -30 $@.tmp; exit 1; }
	mv $@.tmp $@
	grep '^scan:' $@

# Two neighbours of chain 0 swapped in a copy of the netlist. The target
# passes only when the bench fails on it.
$(SCAN_DIR)/swapped.v: $(SCAN_NETLIST) $(SCAN_REPORT) tb/scan/swap_chain.py
	$(PYTHON_EXE) tb/scan/swap_chain.py $(SCAN_NETLIST) $(SCAN_REPORT) --out $@

$(SCAN_DIR)/swapped.log: $(SCAN_DIR)/swapped.v $(SCAN_BENCH) $(SCAN_MODELS) $(SCAN_DIR)/chain_params.svh
	! $(SCAN_SIM) $(SCAN_BENCH) $< $(SCAN_MODELS) > $@.tmp 2>&1
	grep -q 'scan: [0-9]* mismatches' $@.tmp
	mv $@.tmp $@
	grep -m 5 '^scan:' $@

.PHONY: tile-scan tile-scan-swapped
tile-scan:         $(SCAN_DIR)/scan.log
tile-scan-swapped: $(SCAN_DIR)/swapped.log

# ============================================================================
# Top level
# ============================================================================
# Ports 0 to 23 reach the tile chains and 24 to 31 the top's own. The tile
# netlist and its report are taken from the tile variables above.
CORE_SCAN_DIR     = build/rr_core/scan
CORE_SCAN_NETLIST = build/rr_core/layout/final.v
CORE_SCAN_REPORT  = build/rr_core/layout/reports/scan_chains.txt
CORE_SCAN_BENCH   = tb/scan/rr_core_scan_tb.sv
CORE_SCAN_MACROS  = tb/models/fakeram_256x128.v tb/models/fakeram_256x64.v

$(CORE_SCAN_DIR)/chain_params.svh: $(CORE_SCAN_REPORT) $(SCAN_REPORT) tb/scan/chain_include.py
	@mkdir -p $(@D)
	$(PYTHON_EXE) tb/scan/chain_include.py $(CORE_SCAN_REPORT) --tile-report $(SCAN_REPORT) \
	  --params $@ --taps $(CORE_SCAN_DIR)/chain_taps.svh

$(CORE_SCAN_DIR)/chain_taps.svh: $(CORE_SCAN_DIR)/chain_params.svh

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------
CORE_SCAN_SIM = poppy sim -nospecify +incdir+$(CORE_SCAN_DIR) --top rr_core_scan_tb --seed 1 \
                --threads $(SCAN_THREADS) --build-threads $(SCAN_THREADS) \
                --cache $(CORE_SCAN_DIR)/cache
CORE_SCAN_INPUTS = $(CORE_SCAN_BENCH) $(SCAN_NETLIST) $(CORE_SCAN_MACROS) $(SCAN_MODELS)

$(CORE_SCAN_DIR)/scan.log: $(CORE_SCAN_NETLIST) $(CORE_SCAN_INPUTS) $(CORE_SCAN_DIR)/chain_params.svh
	$(CORE_SCAN_SIM) $(CORE_SCAN_NETLIST) $(CORE_SCAN_INPUTS) > $@.tmp 2>&1 \
	  && grep -q '^scan: PASS' $@.tmp || { tail -40 $@.tmp; exit 1; }
	mv $@.tmp $@
	grep '^scan:' $@

# Two neighbours of top chain 26 swapped in a copy of the top netlist. The
# target passes only when the bench fails on it.
$(CORE_SCAN_DIR)/swapped.v: $(CORE_SCAN_NETLIST) $(CORE_SCAN_REPORT) tb/scan/swap_chain.py
	@mkdir -p $(@D)
	$(PYTHON_EXE) tb/scan/swap_chain.py $(CORE_SCAN_NETLIST) $(CORE_SCAN_REPORT) --chain 26 --out $@

$(CORE_SCAN_DIR)/swapped.log: $(CORE_SCAN_DIR)/swapped.v $(CORE_SCAN_INPUTS) $(CORE_SCAN_DIR)/chain_params.svh
	! $(CORE_SCAN_SIM) $< $(CORE_SCAN_INPUTS) > $@.tmp 2>&1
	grep -q 'scan: [0-9]* mismatches' $@.tmp
	mv $@.tmp $@
	grep -m 8 '^scan:' $@

.PHONY: core-scan core-scan-swapped
core-scan:         $(CORE_SCAN_DIR)/scan.log
core-scan-swapped: $(CORE_SCAN_DIR)/swapped.log

# ============================================================================
# scan.mk : rr_tile scan shift bench in poppy
# ============================================================================

SCAN_DIR     = build/rr_tile/scan
SCAN_NETLIST = build/rr_tile/layout/final.v
SCAN_REPORT  = build/rr_tile/layout/reports/scan_chains.txt
SCAN_BENCH   = tb/scan/rr_tile_scan_tb.sv
SCAN_STDCELL = $(FLOW_HOME)/platforms/asap7/verilog/stdcell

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
SCAN_SIM = poppy sim -nospecify +incdir+$(SCAN_DIR) --top rr_tile_scan_tb --seed 1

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

# ============================================================================
# stall.mk : synthesis and equivalence commands of release 1.3
# ============================================================================

# ----------------------------------------------------------------------------
# Patched RTL
# ----------------------------------------------------------------------------
# The whole 1.3 core is synthesized as release 1.0 was. It is the reference
# of the sign-off equivalence check. Its layout is never made.
STALL_RTL     = $(patsubst rtl/%,$(STALL_SRC)/rtl/%,$(CORE_RTL))
STALL_NETLIST = $(STALL_DIR)/synth/rr_core.v

$(STALL_RTL): $(STALL_SRC)/.applied ;

$(STALL_NETLIST): $(STALL_SRC)/.applied constraints/rr_core.sdc tools/synth.tcl \
                  $(BUILD)/rr_core/synth/settings.txt
	@mkdir -p $(@D)
	rm -rf $(@D)/stages $(@D)/eqcheck
	$(GATESYN) tools/synth.tcl level=rr_core lanes=$(LANES) threads=$(THREADS) \
	  out=$(@D) sdc=constraints/rr_core.sdc vt="$(SYNTH_VT_rr_core)" \
	  effort=$(SYNTH_EFFORT) aim=$(SYNTH_AIM) box=rr_tile box_lib=$(TILE_LIB) \
	  $(addprefix macro_lib=,$(SYNTH_MACRO_LIBS)) \
	  $(addprefix macro_lef=,$(SYNTH_MACRO_LEFS)) \
	  $(addprefix include=,$(STALL_SRC)/rtl/common $(STALL_SRC)/rtl/tile $(STALL_SRC)/rtl/top) \
	  $(STALL_RTL) > $(@D)/synth.log 2>&1 \
	  || { tail -20 $(@D)/synth.log; exit 1; }

$(STALL_DIR)/synth/eqcheck/pass: $(STALL_NETLIST) tools/eqcheck.sh
	EQCHECK="$(EQCHECK)" tools/eqcheck.sh $(<D) rr_core "core_clk hclk" \
	  "$(SYNTH_VT_rr_core)" $(EQCHECK_WALL_S) $(THREADS) \
	  $(SYNTH_MACRO_LIBS) $(TILE_LIB)

.PHONY: stall-synth
stall-synth: $(STALL_NETLIST) $(STALL_DIR)/synth/eqcheck/pass

# ----------------------------------------------------------------------------
# Patch logic
# ----------------------------------------------------------------------------
# The patch is synthesized alone onto the spares' masters. The plain flop
# stands for the spare scan flop, whose scan pins the layout stage wires.
# The flag's logic maps onto the two-input gates and the AOI22 and OAI22 of
# a cluster, leaving its AO21 to the read term (the NAND2 there only
# completes the library that synthesis asks for).
STALL_PATCH_CELLS_rr_out_stall_eco      = INVx1,BUFx2,NAND2x1,NOR2x1,AOI22x1,OAI22x1,DFFHQNx1
STALL_PATCH_CELLS_rr_out_stall_read_eco = INVx1,BUFx2,NAND2x1,AO21x1

define stall_patch_rule
$(STALL_DIR)/patch/$(1)/$(1).v: stall/logic/$(1).sv constraints/rr_out_stall_eco.sdc tools/synth_spares.tcl
	@mkdir -p $$(@D)
	rm -rf $$(@D)/stages
	$(GATESYN) tools/synth_spares.tcl level=$(1) out=$$(@D) sdc=constraints/rr_out_stall_eco.sdc \
	  vt=R cells=$(STALL_PATCH_CELLS_$(1)) $$< > $$(@D)/synth.log 2>&1 \
	  || { tail -20 $$(@D)/synth.log; exit 1; }
endef
$(foreach module,$(STALL_PATCH_MODULES),$(eval $(call stall_patch_rule,$(module))))

# ----------------------------------------------------------------------------
# Equivalence of the 1.3 laid-out netlist with the 1.3 RTL
# ----------------------------------------------------------------------------
# The reference leaves out scan_out, which the RTL ties low and the chains
# drive, and the check holds scan_en at 0. The spare flops carry the new
# registers inverted, under their own names, with each QN net named after
# its register. The check runs from power-up with the budget of the other
# layout checks: the same 1.2 job with a 900 s budget ended without an
# answer, and with 3,600 s it passed in 15 s.
STALL_EQUIVALENCE_WALL_S = $(EQCHECK_WALL_S)
STALL_EQUIVALENCE_DIR = $(STALL_DIR)/layout_eqcheck
STALL_REFERENCE_LIBS  = $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib \
                        $(SYNTH_MACRO_LIBS) $(SPARE_TILE_ABSTRACT)/rr_tile_slow.lib

$(STALL_EQUIVALENCE_DIR)/reference.v: $(STALL_SRC)/.applied $(SPARE_TILE_ABSTRACT)/rr_tile_slow.lib
	@mkdir -p $(@D)
	$(GATESYN) ref --top rr_core $(addprefix --lib ,$(STALL_REFERENCE_LIBS)) --remove-port scan_out \
	  -o $@ --findings $(@D)/reference.found $(STALL_RTL) > $(@D)/reference.log 2>&1 \
	  || { tail -20 $(@D)/reference.log; exit 1; }

$(STALL_EQUIVALENCE_DIR)/eqcheck/pass: $(STALL_LAYOUT)/final.v $(STALL_EQUIVALENCE_DIR)/reference.v \
                                       $(SPARE_TILE_ABSTRACT)/rr_tile_slow.lib tools/eqcheck.sh
	EQCHECK="$(EQCHECK)" EQCHECK_NETLIST=$(STALL_LAYOUT)/final.v EQCHECK_REFERENCE=$(STALL_EQUIVALENCE_DIR)/reference.v \
	  tools/eqcheck.sh $(STALL_EQUIVALENCE_DIR) rr_core "core_clk hclk" "L R SL" $(STALL_EQUIVALENCE_WALL_S) $(THREADS) \
	  $(SYNTH_MACRO_LIBS) $(SPARE_TILE_ABSTRACT)/rr_tile_slow.lib

# A copy whose read term takes the read data input of bit 20 in place of
# that of bit 21 must fail. A copy that skips the read term (the flag then
# drives nothing) ended with no answer: a difference there needs a run with
# a stall first.
$(STALL_EQUIVALENCE_DIR)/broken/eqcheck/fail: $(STALL_LAYOUT)/final.v $(STALL_EQUIVALENCE_DIR)/reference.v \
                                              $(SPARE_TILE_ABSTRACT)/rr_tile_slow.lib tools/eqcheck.sh
	@mkdir -p $(@D)
	sed "/spare_c18_ao21 (/,/;/ s/\.B(net15028)/.B(net15026)/" $< > $(STALL_EQUIVALENCE_DIR)/broken/final.v
	! cmp -s $< $(STALL_EQUIVALENCE_DIR)/broken/final.v
	! EQCHECK="$(EQCHECK)" EQCHECK_NETLIST=$(STALL_EQUIVALENCE_DIR)/broken/final.v \
	  EQCHECK_REFERENCE=$(STALL_EQUIVALENCE_DIR)/reference.v EQCHECK_WORK_NAME=broken/eqcheck \
	  tools/eqcheck.sh $(STALL_EQUIVALENCE_DIR) rr_core "core_clk hclk" "L R SL" $(EQCHECK_WALL_S) $(THREADS) \
	  $(SYNTH_MACRO_LIBS) $(SPARE_TILE_ABSTRACT)/rr_tile_slow.lib
	grep -q "Verdict: NOT-EQUIVALENT" $(@D)/run.log
	touch $@

$(STALL_CHECKS)/equivalence.txt: $(STALL_EQUIVALENCE_DIR)/eqcheck/pass $(STALL_EQUIVALENCE_DIR)/broken/eqcheck/fail
	@mkdir -p $(@D)
	echo "PASS  equivalence: the 1.3 laid-out netlist equals the 1.3 RTL with scan_en at 0" > $@
	echo "PASS  equivalence: a copy whose read term takes bit 20's input is not equivalent" >> $@
	cat $@

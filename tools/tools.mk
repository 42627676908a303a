# ============================================================================
# tools.mk : synthesis and equivalence commands for the Makefile
# ============================================================================

GATESYN ?= gatesyn
EQCHECK ?= eqcheck
LAYPNR  ?= laypnr
POPPY   ?= poppy

# ----------------------------------------------------------------------------
# Synthesis settings
# ----------------------------------------------------------------------------
# Vt flavours by their cell suffix: L (LVT), R (RVT), SL (SLVT). SLVT is left
# out unless a level misses its clock without it.
SYNTH_VT_rr_tile ?= L R
SYNTH_VT_rr_core ?= L R
SYNTH_EFFORT     ?= medium

# Share of the period that synthesis aims at. The 7% left over (52 ps at
# 740.7 ps) pays for the scan multiplexers and for placement.
SYNTH_AIM        ?= 0.93

EQCHECK_WALL_S   ?= 3600

SYNTH_MACRO_LIBS = $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib \
                   $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib
SYNTH_MACRO_LEFS = $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef \
                   $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef

SYNTH_INCLUDES = $(addprefix include=,$(RTL_INCLUDE_DIRS))

# The slack that synthesis estimates for the laid-out netlist (FLOW-040),
# added to the counts. A log without it fails the target.
define synth_estimate
	@slack=$$(sed -n -e 's/.*FLOW-040.* is met with \([0-9.]*\) ps.*/\1/p' \
	                 -e 's/.*FLOW-040.* is missed by \([0-9.]*\) ps.*/-\1/p' $(@D)/synth.log); \
	test -n "$$slack" || { echo "no FLOW-040 estimate in $(@D)/synth.log"; exit 1; }; \
	printf "%-14s %s\n" estimate_ps $$slack >> $(@D)/$(1).counts
endef

# ----------------------------------------------------------------------------
# Settings stamps
# ----------------------------------------------------------------------------
# A netlist is rebuilt when LANES, a synthesis setting or the tile's timing
# view change. The view enters by its checksum, not as a prerequisite, so
# that synthesis of the top never starts the tile's layout.
TILE_LIB_SUM = $(if $(TILE_LIB),$(firstword $(shell md5sum $(TILE_LIB))),none)

SYNTH_STAMP_rr_tile = lanes=$(LANES) vt=$(SYNTH_VT_rr_tile) effort=$(SYNTH_EFFORT) aim=$(SYNTH_AIM)
SYNTH_STAMP_rr_core = lanes=$(LANES) vt=$(SYNTH_VT_rr_core) effort=$(SYNTH_EFFORT) aim=$(SYNTH_AIM) \
                      box_lib=$(TILE_LIB) box_sum=$(TILE_LIB_SUM)

$(BUILD)/%/synth/settings.txt: FORCE
	@mkdir -p $(@D)
	@echo "$(SYNTH_STAMP_$*)" | cmp -s - $@ || echo "$(SYNTH_STAMP_$*)" > $@

# ----------------------------------------------------------------------------
# rr_tile
# ----------------------------------------------------------------------------
$(TILE_NETLIST): $(TILE_RTL) constraints/rr_tile.sdc tools/synth.tcl \
                 $(BUILD)/rr_tile/synth/settings.txt
	rm -rf $(@D)/stages $(@D)/eqcheck
	$(GATESYN) tools/synth.tcl level=rr_tile lanes=$(LANES) threads=$(THREADS) \
	  out=$(@D) sdc=constraints/rr_tile.sdc vt="$(SYNTH_VT_rr_tile)" \
	  effort=$(SYNTH_EFFORT) aim=$(SYNTH_AIM) $(SYNTH_INCLUDES) $(TILE_RTL) > $(@D)/synth.log 2>&1 \
	  || { tail -20 $(@D)/synth.log; exit 1; }
	$(call synth_estimate,rr_tile)

# ----------------------------------------------------------------------------
# rr_core, with rr_tile as a box
# ----------------------------------------------------------------------------
$(CORE_NETLIST): $(CORE_RTL) constraints/rr_core.sdc tools/synth.tcl \
                 $(BUILD)/rr_core/synth/settings.txt
	rm -rf $(@D)/stages $(@D)/eqcheck
	$(GATESYN) tools/synth.tcl level=rr_core lanes=$(LANES) threads=$(THREADS) \
	  out=$(@D) sdc=constraints/rr_core.sdc vt="$(SYNTH_VT_rr_core)" \
	  effort=$(SYNTH_EFFORT) aim=$(SYNTH_AIM) box=rr_tile box_lib=$(TILE_LIB) \
	  $(addprefix macro_lib=,$(SYNTH_MACRO_LIBS)) \
	  $(addprefix macro_lef=,$(SYNTH_MACRO_LEFS)) \
	  $(SYNTH_INCLUDES) $(CORE_RTL) > $(@D)/synth.log 2>&1 \
	  || { tail -20 $(@D)/synth.log; exit 1; }
	$(call synth_estimate,rr_core)

# ----------------------------------------------------------------------------
# Equivalence of each netlist with its RTL
# ----------------------------------------------------------------------------
TILE_EQUIVALENCE = $(BUILD)/rr_tile/synth/eqcheck/pass
CORE_EQUIVALENCE = $(BUILD)/rr_core/synth/eqcheck/pass

$(BUILD)/rr_tile/synth/eqcheck/pass: $(TILE_NETLIST) tools/eqcheck.sh
	EQCHECK="$(EQCHECK)" tools/eqcheck.sh $(<D) rr_tile "core_clk" \
	  "$(SYNTH_VT_rr_tile)" $(EQCHECK_WALL_S) $(THREADS)

$(BUILD)/rr_core/synth/eqcheck/pass: $(CORE_NETLIST) tools/eqcheck.sh
	EQCHECK="$(EQCHECK)" tools/eqcheck.sh $(<D) rr_core "core_clk hclk" \
	  "$(SYNTH_VT_rr_core)" $(EQCHECK_WALL_S) $(THREADS) \
	  $(SYNTH_MACRO_LIBS) $(TILE_LIB)

.PHONY: FORCE
FORCE:

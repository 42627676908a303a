# ============================================================================
# handoff.mk : hand-off views of both levels and their read-back
# ============================================================================

HANDOFF         = build/handoff
HANDOFF_CORNERS = $(TILE_CORNERS)
HANDOFF_MODES   = func shift

# Largest gap allowed between the top's port slack from its own Liberty view
# and the flat figure (README, Hand-off)
HANDOFF_TOLERANCE_PS ?= 10

# The make include of the tools may name a faster timer for the flat runs.
HANDOFF_FLAT_RUN ?= $(HIERARCHY_RUN)
READBACK_STA     ?= sta -no_splash -exit
READBACK_SESSION  = flow/handoff/session.sh

# ----------------------------------------------------------------------------
# Libraries that the read-back links against
# ----------------------------------------------------------------------------
corner_tag = $(if $(filter slow,$(1)),SS,$(if $(filter typ,$(1)),TT,FF))
cell_libs  = $(foreach vt,LVT RVT SLVT,$(addprefix $(ASAP7)/lib/NLDM/asap7sc7p5t_, \
               INVBUF_$(vt)_$(1)_nldm_220122.lib.gz SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
               AO_$(vt)_$(1)_nldm_211120.lib.gz OA_$(vt)_$(1)_nldm_211120.lib.gz SEQ_$(vt)_$(1)_nldm_220123.lib))
SRAM_LEFS  = $(ASAP7)/lef/fakeram_256x128.lef $(ASAP7)/lef/fakeram_256x64.lef
SRAM_LIBS  = $(ASAP7)/lib/NLDM/fakeram_256x128.lib $(ASAP7)/lib/NLDM/fakeram_256x64.lib

READBACK_LEFS_rr_tile = $(TILE_CELL_LEFS)
READBACK_LEFS_rr_core = $(TILE_CELL_LEFS) $(SRAM_LEFS) $(HANDOFF)/rr_tile/rr_tile.lef

readback_libs = $(call cell_libs,$(call corner_tag,$(2))) \
                $(if $(filter rr_core,$(1)),$(SRAM_LIBS) $(HANDOFF)/rr_tile/rr_tile_$(2).lib)

# ----------------------------------------------------------------------------
# Hand-off set
# ----------------------------------------------------------------------------
handoff_files = $(addprefix $(HANDOFF)/$(1)/$(1),.gds .lef .v \
                  $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef) \
                  $(foreach mode,$(HANDOFF_MODES),_$(mode).sdc))

HANDOFF_TILE_FILES = $(call handoff_files,rr_tile)
HANDOFF_CORE_FILES = $(call handoff_files,rr_core)

# The views reached only through the copies below would count as
# intermediate files, which make deletes once the copies are made.
.SECONDARY: $(patsubst $(HANDOFF)/rr_tile/%,$(TILE_ABSTRACT)/%,$(filter-out %.gds,$(HANDOFF_TILE_FILES))) \
            $(patsubst $(HANDOFF)/rr_core/%,$(CORE_VIEWS_DIR)/%,$(filter-out %.gds,$(HANDOFF_CORE_FILES)))

$(HANDOFF)/rr_tile/rr_tile.gds: $(call check_inputs,$(TILE_LAYOUT)/final.gds)
	@mkdir -p $(@D)
	cp $(TILE_LAYOUT)/final.gds $@

$(HANDOFF)/rr_core/rr_core.gds: $(call check_inputs,$(CORE_LAYOUT)/final.gds)
	@mkdir -p $(@D)
	cp $(CORE_LAYOUT)/final.gds $@

$(HANDOFF)/rr_tile/%: $(call check_inputs,$(TILE_ABSTRACT)/%)
	@mkdir -p $(@D)
	cp $(TILE_ABSTRACT)/$* $@

$(HANDOFF)/rr_core/%: $(call check_inputs,$(CORE_VIEWS_DIR)/%)
	@mkdir -p $(@D)
	cp $(CORE_VIEWS_DIR)/$* $@

# ----------------------------------------------------------------------------
# Read-back of each level in fresh sessions
# ----------------------------------------------------------------------------
# LEF and netlist in one session, then Liberty and SPEF of each corner, each
# mode's SDC and the GDS. Every session runs before the record fails.
define readback_level
	@mkdir -p $(@D)
	@rm -f $@.tmp
	@failed=0; \
	READBACK_DESIGN=$(1) READBACK_DIR=$(2) READBACK_LEFS="$(READBACK_LEFS_$(1))" \
	  $(READBACK_SESSION) "$(1) layout" $(@D)/$(1)_layout.log \
	  $(VIEW_RUN) flow/handoff/readback_layout.tcl >> $@.tmp || failed=1; \
	$(foreach corner,$(HANDOFF_CORNERS),READBACK_DESIGN=$(1) READBACK_DIR=$(2) READBACK_CORNER=$(corner) READBACK_OUT=$(@D) \
	  READBACK_LIBS="$(call readback_libs,$(1),$(corner))" \
	  $(READBACK_SESSION) "$(1) $(corner)" $(@D)/$(1)_$(corner).log \
	  $(READBACK_STA) flow/handoff/readback_timing.tcl >> $@.tmp || failed=1;) \
	$(foreach mode,$(HANDOFF_MODES),READBACK_DESIGN=$(1) READBACK_DIR=$(2) READBACK_MODE=$(mode) \
	  READBACK_LIBS="$(call readback_libs,$(1),slow)" \
	  $(READBACK_SESSION) "$(1) $(mode) sdc" $(@D)/$(1)_$(mode).log \
	  $(READBACK_STA) flow/handoff/readback_sdc.tcl >> $@.tmp || failed=1;) \
	$(READBACK_SESSION) "$(1) gds" $(@D)/$(1)_gds.log \
	  $(PYTHON_EXE) flow/handoff/readback_gds.py --gds $(2)/$(1).gds --def $(3) --top $(1) >> $@.tmp || failed=1; \
	cat $@.tmp; test $$failed = 0
	@mv $@.tmp $@
endef

READBACK_SCRIPTS = $(wildcard flow/handoff/readback_*) $(READBACK_SESSION) flow/check_annotation.tcl

$(HANDOFF)/readback/rr_tile.txt: $(HANDOFF_TILE_FILES) $(call check_inputs,$(TILE_LAYOUT)/final.def) $(READBACK_SCRIPTS)
	$(call readback_level,rr_tile,$(HANDOFF)/rr_tile,$(TILE_LAYOUT)/final.def)

$(HANDOFF)/readback/rr_core.txt: $(HANDOFF_CORE_FILES) $(HANDOFF_TILE_FILES) $(call check_inputs,$(CORE_LAYOUT)/final.def) \
  $(READBACK_SCRIPTS)
	$(call readback_level,rr_core,$(HANDOFF)/rr_core,$(CORE_LAYOUT)/final.def)

# ----------------------------------------------------------------------------
# Read-back on broken copies, each of which must fail
# ----------------------------------------------------------------------------
# One fault a copy of the tile's set, with the session that must see it and
# the words that its failure must contain.
BROKEN_CASES = netlist_master netlist_pin spef_net sdc_port gds_cell
BROKEN_DIR   = $(HANDOFF)/broken

broken_session_netlist_master = layout
broken_session_netlist_pin    = layout
broken_session_spef_net       = slow
broken_session_sdc_port       = func sdc
broken_session_gds_cell       = gds
broken_words_netlist_master   = not found
broken_words_netlist_pin      = not found
broken_words_spef_net         = without parasitics
broken_words_sdc_port         = not found
broken_words_gds_cell         = no cell

# The record of one case: the fault made, and PASS when the read-back
# failed for the reason expected. The read-back's own make is expected to
# fail, so its status is not looked at.
define broken_case
	python_status=0; $(PYTHON_EXE) flow/handoff/break_copy.py --source $(HANDOFF)/rr_tile --design rr_tile \
	  --fault $(1) --out $(BROKEN_DIR)/$(1) > $(BROKEN_DIR)/$(1).fault 2>&1 || python_status=1; \
	if [ $$python_status != 0 ]; then failed=1; echo "FAIL  broken $(1): no copy made: $$(tail -n 1 $(BROKEN_DIR)/$(1).fault)"; \
	else rm -f $(BROKEN_DIR)/$(1)/readback.txt; \
	  $(MAKE) --no-print-directory CHECK_ONLY=1 $(BROKEN_DIR)/$(1)/readback.txt > $(BROKEN_DIR)/$(1).out 2>&1; \
	  verdict=$$(grep -E "^FAIL .*rr_tile $(broken_session_$(1))" $(BROKEN_DIR)/$(1)/readback.txt.tmp 2>/dev/null | grep -m1 "$(broken_words_$(1))"); \
	  if [ -n "$$verdict" ]; then echo "PASS  broken $(1): $$(cat $(BROKEN_DIR)/$(1).fault); read-back: $${verdict#FAIL  }"; \
	  else failed=1; echo "FAIL  broken $(1): $$(cat $(BROKEN_DIR)/$(1).fault); read-back did not fail on it"; fi; fi;
endef

$(BROKEN_DIR)/%/readback.txt:
	$(call readback_level,rr_tile,$(BROKEN_DIR)/$*,$(TILE_LAYOUT)/final.def)

$(HANDOFF)/broken.txt: $(HANDOFF_TILE_FILES) flow/handoff/break_copy.py $(READBACK_SCRIPTS)
	@mkdir -p $(BROKEN_DIR)
	@failed=0; { $(foreach case,$(BROKEN_CASES),$(call broken_case,$(case))) } > $@.tmp; \
	cat $@.tmp; test $$failed = 0
	@mv $@.tmp $@

# ----------------------------------------------------------------------------
# Top's port slack from its Liberty view against the flat figure
# ----------------------------------------------------------------------------
# Setup is judged at SS and hold at FF, as in the sign-off, in both modes.
# A record is named by corner and mode, as in liberty_slow_func.txt.
HANDOFF_JUDGED = slow:max fast:min

record_corner = $(word 1,$(subst _, ,$(1)))
record_mode   = $(word 2,$(subst _, ,$(1)))

$(HANDOFF)/timing/flat_%.txt: $(call check_inputs,$(HIERARCHY_INPUTS)) flow/handoff/flat_ports.tcl \
  flow/handoff/port_groups.tcl flow/common/hierarchy.tcl flow/check_annotation.tcl constraints/rr_core.sdc
	@mkdir -p $(@D)
	CHECK_CORNER=$(call record_corner,$*) HANDOFF_MODE=$(call record_mode,$*) HANDOFF_FIGURES=$@.tmp \
	  $(HIERARCHY_ENV) CHECK_DIR=$(@D) $(HANDOFF_FLAT_RUN) flow/handoff/flat_ports.tcl > $(@D)/flat_$*.log 2>&1 \
	  || { grep -E "^(PASS|FAIL)|ERROR|Error" $(@D)/flat_$*.log; exit 1; }
	mv $@.tmp $@

$(HANDOFF)/timing/liberty_%.txt: $(HANDOFF)/timing/flat_%.txt $(HANDOFF_CORE_FILES) \
  flow/handoff/liberty_ports.tcl flow/handoff/port_groups.tcl constraints/rr_core.sdc
	HANDOFF_CORNER=$(call record_corner,$*) HANDOFF_MODE=$(call record_mode,$*) HANDOFF_DIR=$(HANDOFF)/rr_core \
	  HANDOFF_FLAT=$< HANDOFF_FIGURES=$@.figures HANDOFF_TOLERANCE_PS=$(HANDOFF_TOLERANCE_PS) \
	  HANDOFF_SIDE=$(patsubst $(call record_corner,$*):%,%,$(filter $(call record_corner,$*):%,$(HANDOFF_JUDGED))) \
	  $(READBACK_SESSION) "rr_core $* liberty against flat" $(@D)/liberty_$*.log \
	  $(READBACK_STA) flow/handoff/liberty_ports.tcl > $@.tmp || { cat $@.tmp; exit 1; }
	@cat $@.tmp
	@mv $@.tmp $@

HANDOFF_TIMING = $(foreach judged,$(HANDOFF_JUDGED),$(foreach mode,$(HANDOFF_MODES), \
                   $(HANDOFF)/timing/liberty_$(firstword $(subst :, ,$(judged)))_$(mode).txt))

.SECONDARY: $(subst liberty_,flat_,$(HANDOFF_TIMING))

# ----------------------------------------------------------------------------
# Report and targets
# ----------------------------------------------------------------------------
$(HANDOFF)/report.txt: $(HANDOFF)/readback/rr_tile.txt $(HANDOFF)/readback/rr_core.txt $(HANDOFF_TIMING)
	{ echo "Hand-off of rr_tile and rr_core, $$(git describe --always --dirty)"; echo; \
	  echo "Read-back, every view in a fresh session"; cat $(HANDOFF)/readback/rr_tile.txt $(HANDOFF)/readback/rr_core.txt; echo; \
	  echo "rr_core port slack from rr_core_<corner>.lib against flat (ps), tolerance $(HANDOFF_TOLERANCE_PS) ps"; \
	  printf "%-6s %-5s %-5s %-6s %-5s %9s %9s %9s %7s %7s\n" corner mode group ports check view flat unshared gap credit; \
	  cat $(addsuffix .figures,$(HANDOFF_TIMING)); echo; \
	  cat $(HANDOFF_TIMING); } > $@.tmp
	mv $@.tmp $@
	@cat $@

# make handoff and make handoff-1.0 name the release whose views these are.
.PHONY: handoff-views handoff-broken
handoff-views:  $(HANDOFF)/report.txt
handoff-broken: $(HANDOFF)/broken.txt

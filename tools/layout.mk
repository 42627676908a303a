# ============================================================================
# layout.mk : router command lines for the layout stages
# ============================================================================

LAYPNR         ?= laypnr
LAYOUT_THREADS ?= 8

# One stage a session. The log sits beside the stage's database.
LAYOUT_RUN = $(LAYPNR) -exit -no_splash -threads $(LAYOUT_THREADS) -log $(basename $@).log

# Options of laypnr's own, beyond OpenROAD's, for the stage scripts
export LAYOUT_HOOKS = tools/layout_hooks.tcl

# Flat timing across the hierarchy: laypnr reads the 370,000 cells in about
# half a minute, where sta takes several.
HIERARCHY_RUN = $(LAYPNR) -exit -no_splash -threads $(LAYOUT_THREADS)

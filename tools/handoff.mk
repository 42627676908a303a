# ============================================================================
# handoff.mk : router command lines for the hand-off views
# ============================================================================

# Flat port timing of the top, in the router as the hierarchy checks run
HANDOFF_FLAT_RUN = $(LAYPNR) -exit -no_splash -threads $(LAYOUT_THREADS)

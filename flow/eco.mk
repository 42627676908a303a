# ============================================================================
# eco.mk : release 1.1, the full-scale count as a functional ECO on rr_core
# ============================================================================
# Release 1.0's RTL, testbench and model stay as they are. The changes of
# release 1.1 are patches under eco/, applied here to copies under build/eco.
# The ECO's layout starts from the routed release 1.0 database of rr_core.

ECO_DIR      = build/eco
ECO_SRC      = $(ECO_DIR)/src
ECO_PATCHES  = $(sort $(wildcard eco/*.patch))
ECO_COPIED   = $(wildcard rtl/*/*.sv) $(wildcard tb/*.sv tb/*/*.sv tb/*/*.v tb/*/*.py tb/*/*.f) \
               $(wildcard model/*.py) $(wildcard tests/cases/*/*)

# The copies are made again whenever a patch or a copied file changes. Each
# patch must apply without offsets or fuzz, so that a changed 1.0 file stops
# the build instead of shifting a hunk.
$(ECO_SRC)/.applied: $(ECO_PATCHES) $(ECO_COPIED)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb model tests $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	  patch -d $(ECO_SRC) -p1 -F 0 --no-backup-if-mismatch < $$patch > $(ECO_DIR)/patch.log 2>&1 \
	    || { cat $(ECO_DIR)/patch.log; echo "eco: $$patch does not apply"; exit 1; }; \
	  ! grep -E -i 'offset|fuzz' $(ECO_DIR)/patch.log || { echo "eco: $$patch applies only with offsets"; exit 1; }; \
	  echo "eco: applied $$patch"; \
	done
	touch $@

.PHONY: eco-sources
eco-sources: $(ECO_SRC)/.applied

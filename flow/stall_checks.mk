# ============================================================================
# stall_checks.mk : own checks on the release 1.3 database
# ============================================================================
# The patch's spare connections, the top row pair, the scan shift of every
# chain with the lengthened ones, the equivalence of the laid-out netlist
# and the rebuilt earlier databases, each with a broken input that must
# fail, and the top's own checks on the 1.3 layout.
STALL_LEVEL_CHECKS = $(STALL_CHECKS)/levels
STALL_BROKEN = $(STALL_CHECKS)/broken

$(STALL_CHECKS)/patch.txt: $(call check_inputs,$(STALL_LAYOUT)/final.def) $(STALL_PATCH_LIST) flow/check_stall.py
	@mkdir -p $(@D) $(STALL_BROKEN)
	$(PYTHON_EXE) flow/check_stall.py --def $(STALL_LAYOUT)/final.def --list $(STALL_PATCH_LIST) > $@.tmp
	sed 's/( spare_c18_ao21 A2 )/( spare_c18_ao21 A1 )/' $(STALL_LAYOUT)/final.def > $(STALL_BROKEN)/patch.def
	! cmp -s $(STALL_LAYOUT)/final.def $(STALL_BROKEN)/patch.def
	! $(PYTHON_EXE) flow/check_stall.py --def $(STALL_BROKEN)/patch.def --list $(STALL_PATCH_LIST) > $(STALL_BROKEN)/patch.txt
	grep -q "^FAIL  patch: spare_c18_ao21" $(STALL_BROKEN)/patch.txt
	rm -f $(STALL_BROKEN)/patch.def
	echo "PASS  patch: a copy with the read term's pins swapped fails" >> $@.tmp
	mv $@.tmp $@
	cat $@

$(STALL_CHECKS)/top_rows.txt: $(call check_inputs,$(STALL_LAYOUT)/final.def) flow/check_top_rows.py
	@mkdir -p $(@D) $(STALL_BROKEN)
	$(PYTHON_EXE) flow/check_top_rows.py --def $(STALL_LAYOUT)/final.def > $@.tmp
	awk '/^ *- spare_/ && !moved { sub(/\( [0-9-]+ [0-9-]+ \)/, "( 200000 414450 )"); moved = 1 } { print }' \
	  $(STALL_LAYOUT)/final.def > $(STALL_BROKEN)/top_rows.def
	! $(PYTHON_EXE) flow/check_top_rows.py --def $(STALL_BROKEN)/top_rows.def > $(STALL_BROKEN)/top_rows.txt
	grep -q "^FAIL  top rows: 1 logic cells" $(STALL_BROKEN)/top_rows.txt
	rm -f $(STALL_BROKEN)/top_rows.def
	echo "PASS  top rows: a copy with one spare moved into the top row pair fails" >> $@.tmp
	mv $@.tmp $@
	cat $@

# Every chain is shifted through on the 1.3 netlist, with the chain report
# that places the used spare flops.
STALL_SCAN_VARS = SCAN_DIR=$(STALL_DIR)/scan/rr_tile SCAN_NETLIST=$(SPARE_TILE_LAYOUT)/final.v \
                  SCAN_REPORT=$(TILE_LAYOUT)/reports/scan_chains.txt

$(STALL_CHECKS)/scan.txt: $(call check_inputs,$(SPARE_TILE_LAYOUT)/final.v $(STALL_LAYOUT)/final.v)
	@mkdir -p $(@D)
	$(MAKE) --no-print-directory core-scan core-scan-swapped $(STALL_SCAN_VARS) \
	  CORE_SCAN_DIR=$(STALL_DIR)/scan/rr_core CORE_SCAN_NETLIST=$(STALL_LAYOUT)/final.v \
	  CORE_SCAN_REPORT=$(STALL_LAYOUT)/reports/scan_chains.txt > $@.log 2>&1 \
	  || { tail -20 $@.log; echo "FAIL  scan shift: see $@.log"; exit 1; }
	grep -qx 'scan: PASS' $(STALL_DIR)/scan/rr_core/scan.log
	grep '^scan: chain .* 0 mismatches' $(STALL_DIR)/scan/rr_core/scan.log | sed 's/^scan: /PASS  scan shift: /' > $@.tmp
	test $$(grep -c '^PASS' $@.tmp) = $$(grep -c '^scan: chain' $(STALL_DIR)/scan/rr_core/scan.log)
	grep -m1 '^scan: chain 26 .* [1-9][0-9]* mismatches' $(STALL_DIR)/scan/rr_core/swapped.log \
	  | sed 's/^scan: /PASS  swapped copy fails: /' >> $@.tmp
	test $$(grep -c '^PASS  swapped' $@.tmp) = 1
	mv $@.tmp $@
	cat $@

# The routed 1.0 tile and top, the 1.1 ECO and the 1.2 tile and top, rebuilt
# byte for byte
$(STALL_CHECKS)/rebuilt.txt: build/rr_tile/layout/final.def build/rr_core/layout/final.def $(ECO_LAYOUT)/final.def \
                             $(SPARE_TILE_LAYOUT)/final.def $(SPARE_CORE_LAYOUT)/final.def releases/release_1v3_starts.sha256
	@mkdir -p $(@D) $(STALL_BROKEN)
	sha256sum -c releases/release_1v3_starts.sha256 > $@.tmp 2>&1 \
	  && sed -i 's/^/PASS  rebuilt: /' $@.tmp || { sed 's/^/FAIL  rebuilt: /' $@.tmp; exit 1; }
	sed '5s/^\([0-9a-f]\)/0/' releases/release_1v3_starts.sha256 > $(STALL_BROKEN)/release_1v3_starts.sha256
	! sha256sum -c $(STALL_BROKEN)/release_1v3_starts.sha256 > /dev/null 2>&1
	echo "PASS  rebuilt: a changed hash of the 1.2 top fails" >> $@.tmp
	mv $@.tmp $@
	cat $@

STALL_OWN_CHECKS = patch top_rows scan equivalence rebuilt

define stall_summary
	rm -f $(1); start=$$(date +%s); \
	if $(MAKE) --no-print-directory $(1) > $(1:.txt=.log) 2>&1; then result=PASS; else result=FAIL; failed=1; fi; \
	lines=$$(grep -hE "^(PASS|FAIL) " $(1) 2>/dev/null || grep -hE "^(PASS|FAIL) " $(1:.txt=.log)); \
	if ! echo "$$lines" | grep -q "^PASS"; then result=FAIL; failed=1; fi; \
	first=$$(echo "$$lines" | grep -m1 "^FAIL" || true); \
	printf "%-5s %-8s %-17s %3d PASS %3d FAIL %4d s  %s\n" $$result rr_core $(notdir $(basename $(1))) \
	  $$(echo "$$lines" | grep -c "^PASS") $$(echo "$$lines" | grep -c "^FAIL") \
	  $$(( $$(date +%s) - start )) "$$first" >> $(STALL_CHECKS)/summary.txt.tmp;
endef

.PHONY: stall-own-checks
stall-own-checks:
	@mkdir -p $(STALL_CHECKS) $(STALL_LEVEL_CHECKS)
	@rm -f $(STALL_CHECKS)/summary.txt.tmp
	@failed=0; \
	$(MAKE) --no-print-directory core-own-checks CHECK_ONLY=1 CORE_LAYOUT=$(STALL_LAYOUT) \
	  TILE_LAYOUT=$(SPARE_TILE_LAYOUT) CORE_CHECKS=$(STALL_LEVEL_CHECKS) \
	  TILE_SIGNOFF_REPORT=$(STALL_TILE_SIGNOFF_DIR)/report.json CORE_SIGNOFF_REPORT=$(STALL_CORE_SIGNOFF_DIR)/report.json \
	  > $(STALL_LEVEL_CHECKS)/core_checks.log 2>&1 || failed=1; \
	test -s $(STALL_LEVEL_CHECKS)/summary.txt || failed=1; \
	sed 's/^\(.....\) /\1 levels   /' $(STALL_LEVEL_CHECKS)/summary.txt > $(STALL_CHECKS)/summary.txt.tmp 2>/dev/null || true; \
	$(foreach check,$(STALL_OWN_CHECKS),$(call stall_summary,$(STALL_CHECKS)/$(check).txt)) \
	mv $(STALL_CHECKS)/summary.txt.tmp $(STALL_CHECKS)/summary.txt; \
	cat $(STALL_CHECKS)/summary.txt; \
	exit $$failed

# ----------------------------------------------------------------------------
# CI
# ----------------------------------------------------------------------------
# The 1.3 database with its patch, top row and rebuilt checks. GDS, views,
# scan shift, equivalence and sign-off are left to make signoff.
.PHONY: stall-ci
stall-ci: $(STALL_LAYOUT)/final.odb
	$(MAKE) --no-print-directory CHECK_ONLY=1 $(STALL_CHECKS)/patch.txt $(STALL_CHECKS)/top_rows.txt \
	  $(STALL_CHECKS)/rebuilt.txt

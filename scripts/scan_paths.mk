# SCAN ENABLE PATHS
# Release 1.5's final layout in the shift mode, on the extraction of its whole sign-off run (make signoff), at the
# slow and fast corners: every path from scan_en, for each capture clock and check. The same is read with the shift
# constraints of release 1.5's own commit, which held scan_en high. The layout is read as it stands.
R15_SCAN_PATHS_DIR = $(BUILD)/cfr_r15/scan_paths
R15_SCAN_PATHS_RUN = $(BUILD)/signoff/cfr_r15
R15_SCAN_PATHS_BEFORE = 0c93551
SCAN_PATHS_LIBS_slow = $(LAYOUT_LIBS)
SCAN_PATHS_LIBS_fast = $(LAYOUT_LIBS_FAST)

# scan_paths_read SDC, OUT_DIR, CORNER
define scan_paths_read
	$(R15_ENV) LAYOUT_LIBS='$(SCAN_PATHS_LIBS_$(3))' SDC='$(1)' SCAN_PATHS_SETTINGS=flow/cfr_r15/settings.tcl \
	    SCAN_PATHS_DB=$(R15_DIR)/final.odb SCAN_PATHS_SPEF=$(R15_SCAN_PATHS_RUN)/parasitics/$(HANDOFF_PVT_$(3)).spef \
	    SCAN_PATHS_CORNER=$(3) SCAN_PATHS_OUT=$(2) $(PNR) scripts/scan_enable_paths.tcl > $(2)/$(3).log 2>&1 \
	    || { tail -20 $(2)/$(3).log; exit 1; }
	grep -h '^scan_enable_paths:' $(2)/$(3).log
endef

.PHONY: r15-scan-enable-paths
r15-scan-enable-paths: PNR_THREADS = 4
r15-scan-enable-paths: scripts/scan_enable_paths.tcl
	test -f $(R15_DIR)/final.odb || { echo "scan paths: $(R15_DIR)/final.odb is missing" >&2; exit 1; }
	mkdir -p $(R15_SCAN_PATHS_DIR)/now $(R15_SCAN_PATHS_DIR)/before/constraints
	$(call scan_paths_read,constraints/cfr_shift.sdc,$(R15_SCAN_PATHS_DIR)/now,slow)
	$(call scan_paths_read,constraints/cfr_shift.sdc,$(R15_SCAN_PATHS_DIR)/now,fast)
	for file in cfr_shift.sdc cfr_common.sdc; do \
	    git show $(R15_SCAN_PATHS_BEFORE):constraints/$$file > $(R15_SCAN_PATHS_DIR)/before/constraints/$$file; done
	$(call scan_paths_read,$(R15_SCAN_PATHS_DIR)/before/constraints/cfr_shift.sdc,$(R15_SCAN_PATHS_DIR)/before,slow)
	$(call scan_paths_read,$(R15_SCAN_PATHS_DIR)/before/constraints/cfr_shift.sdc,$(R15_SCAN_PATHS_DIR)/before,fast)

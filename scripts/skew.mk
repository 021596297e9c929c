# REGISTER SKEW PATHS
# Every core_clk sink and clock tree cell of a layout at the slow corner without derates, at three points of its
# flow: the clock tree stage on the estimate that it used, the routed stage and the final layout, the last two on
# their own extraction. The table writer then walks the clock paths of the latest registers level by level. A
# layout is read as it stands and never built from here, since its folder holds a release.
R13_SKEW_DIR ?= $(BUILD)/cfr_r13/skew
R12_SKEW_DIR ?= $(BUILD)/cfr_r12/skew
SKEW_REGIONS ?= $(R12_DIR)/clock_regions.txt
SKEW_LATE_REGIONS = stage1_south centre_south
SKEW_LATEST = 5
# The channel between the south row's two lane-0 pulse tables, which the capture bus and the tables' address pins
# share: from the east edge of stage 1's table (788.9 + 480 um) to the west edge of stage 2's (1369.4 um), and up
# to their top (65.3 + 398 um).
SKEW_BOXES = south_channel=1268.9,0,1369.4,463.3
# The launch register of release 1.3's worst setup path (run 019), walked in both layouts.
SKEW_PINS = 'u_stage1.u_lane0.u_subtractor.sample_out[14]$$_DFF_P_/CLK'

# skew_read ENV, LAYOUT_DIR, SETTINGS, OUT_DIR, STAGE, SPEF: one database, on the SPEF or, where none is given, on
# the estimate
define skew_read
	test -f $(2)/$(5).odb || { echo "skew: $(2)/$(5).odb is missing" >&2; exit 1; }
	$(1) SKEW_SETTINGS=$(3) SKEW_DB=$(2)/$(5).odb SKEW_SPEF='$(6)' SKEW_STAGE=$(5) SKEW_REGIONS=$(SKEW_REGIONS) \
	    SKEW_OUT=$(4) $(PNR) scripts/skew_paths.tcl > $(4)/$(5).log 2>&1 || { tail -20 $(4)/$(5).log; exit 1; }
	grep -h '^skew_paths:' $(4)/$(5).log
endef

# skew_paths ENV, LAYOUT_DIR, SETTINGS, OUT_DIR
define skew_paths
	mkdir -p $(4)
	$(call skew_read,$(1),$(2),$(3),$(4),cts,)
	$(call skew_read,$(1),$(2),$(3),$(4),route,$(2)/route_slow.spef)
	$(call skew_read,$(1),$(2),$(3),$(4),final,$(2)/final_slow.spef)
	$(PYTHON) scripts/skew_table.py --folder $(4) --stages cts route final --spef cts=$(4)/cts_estimate.spef \
	    --spef route=$(2)/route_slow.spef --spef final=$(2)/final_slow.spef --regions $(SKEW_LATE_REGIONS) \
	    --latest $(SKEW_LATEST) $(addprefix --box ,$(SKEW_BOXES)) $(addprefix --pin ,$(SKEW_PINS))
endef

# Release 1.2 is walked the same way for comparison. Each read takes seconds, so four threads are enough.
.PHONY: r13-skew-paths r12-skew-paths
r13-skew-paths r12-skew-paths: PNR_THREADS = 4

r13-skew-paths: scripts/skew_paths.tcl scripts/skew_table.py
	$(call skew_paths,$(R13_ENV),$(R13_DIR),flow/cfr_r13/settings.tcl,$(R13_SKEW_DIR))

r12-skew-paths: scripts/skew_paths.tcl scripts/skew_table.py
	$(call skew_paths,$(R12_ENV),$(R12_DIR),flow/cfr_r12/settings.tcl,$(R12_SKEW_DIR))

# Release 1.5's clock trials are judged on the same tables, at the clock tree stage and once routed.
R15_SKEW_DIR ?= $(BUILD)/cfr_r15/skew
.PHONY: r15-skew-paths
r15-skew-paths: PNR_THREADS = 4
r15-skew-paths: scripts/skew_paths.tcl scripts/skew_table.py
	$(call skew_paths,$(R15_ENV),$(R15_DIR),flow/cfr_r15/settings.tcl,$(R15_SKEW_DIR))

# RELEASE 1.5 CLOCK TRIALS
# Each trial runs its own clock tree stage (flow/cfr_r15/trial_NAME.tcl) on a copy of release 1.5's placed database,
# then release 1.5's route stage, and is walked like the release at both stages. The release's folder is only read.
R15_TRIAL_DIR = $(BUILD)/cfr_r15/trials
R15_TRIALS = spare_leaves split_slow

.PHONY: r15-trials $(addprefix r15-trial-,$(R15_TRIALS))
r15-trials: $(addprefix r15-trial-,$(R15_TRIALS))

$(addprefix r15-trial-,$(R15_TRIALS)): r15-trial-%: flow/cfr_r15/trial_%.tcl scripts/skew_paths.tcl scripts/skew_table.py
	test -f $(R15_DIR)/place.odb || { echo "trial: $(R15_DIR)/place.odb is missing" >&2; exit 1; }
	rm -rf $(R15_TRIAL_DIR)/$* && mkdir -p $(R15_TRIAL_DIR)/$*/reports $(R15_TRIAL_DIR)/$*/skew
	cp $(R15_DIR)/place.odb $(R15_DIR)/*.txt $(R15_TRIAL_DIR)/$*/
	$(R15_ENV) BUILD_DIR='$(R15_TRIAL_DIR)/$*' $(PNR) flow/cfr_r15/trial_$*.tcl > $(R15_TRIAL_DIR)/$*/cts.log 2>&1 || \
	    { tail -30 $(R15_TRIAL_DIR)/$*/cts.log; exit 1; }
	grep -h '^cts:\|^trial:' $(R15_TRIAL_DIR)/$*/cts.log
	$(R15_ENV) BUILD_DIR='$(R15_TRIAL_DIR)/$*' $(PNR) flow/cfr_r15/route.tcl > $(R15_TRIAL_DIR)/$*/route.log 2>&1 || \
	    { tail -30 $(R15_TRIAL_DIR)/$*/route.log; exit 1; }
	grep -h '^route:' $(R15_TRIAL_DIR)/$*/route.log
	$(call skew_read,$(R15_ENV),$(R15_TRIAL_DIR)/$*,flow/cfr_r15/settings.tcl,$(R15_TRIAL_DIR)/$*/skew,cts,)
	$(call skew_read,$(R15_ENV),$(R15_TRIAL_DIR)/$*,flow/cfr_r15/settings.tcl,$(R15_TRIAL_DIR)/$*/skew,route,$(R15_TRIAL_DIR)/$*/route_slow.spef)
	$(PYTHON) scripts/skew_table.py --folder $(R15_TRIAL_DIR)/$*/skew --stages cts route \
	    --spef cts=$(R15_TRIAL_DIR)/$*/skew/cts_estimate.spef --spef route=$(R15_TRIAL_DIR)/$*/route_slow.spef \
	    --regions $(SKEW_LATE_REGIONS) --latest $(SKEW_LATEST) $(addprefix --box ,$(SKEW_BOXES)) \
	    $(addprefix --pin ,$(SKEW_PINS))

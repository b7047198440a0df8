BUILD ?= build
# The layout's thread count is part of every stage's settings, so it is pinned,
# and a call with another count rebuilds nothing. Sign-off runs take their own.
override THREADS = 4
SIGNOFF_THREADS ?= 4
SIGNOFF ?= signoff
# --record in a release run renews runs/signoff.csv
SIGNOFF_ARGS ?=

include flow/common.mk
include tools/tools.mk
include flow/slice.mk
include flow/top.mk
include checks/checks.mk
include eco/eco.mk
include eco/grade.mk
include eco/rtl.mk
include eco/blackhole.mk
include eco/revision.mk
include eco/spare.mk
include eco/reason.mk
include checks/reports.mk
include flow/compact.mk
include flow/compact/diagnosis.mk
include flow/handoff.mk

.PHONY: all place ci ci-function ci-early ci-floorplan ci-floorplan-faults ci-checks ci-compact
all: place
place: slice-place top-place

# integration checks
CI_OUT = $(BUILD)/ci

ci: ci-function slice-ci-place slice-equivalence ci-early ci-floorplan ci-floorplan-faults ci-checks ci-compact

ci-checks: slice-final top-place
	$(MAKE) check-reset-x check-vt check-scan-slice check-faults report-clock-fault report-budget-fault

ci-function: rtl-patched
	$(SIGNOFF) run signoff/merino_slice_reason.toml --only lock,design,bench,mutants,coverage --out $(CI_OUT)/slice-function
	$(SIGNOFF) run signoff/merino_top_reason.toml --only lock,design,bench,mutants,coverage --out $(CI_OUT)/top-function
	$(SIGNOFF) run signoff/merino_slice_blackhole.toml --only design,bench --out $(CI_OUT)/slice-function-1.2
	$(SIGNOFF) run signoff/merino_slice.toml --only design,bench --out $(CI_OUT)/slice-function-1.1
	$(MAKE) check-rule-miss check-reason-miss

ci-early: slice-place slice-views top-place
	$(SIGNOFF) run signoff/merino_slice.toml --early $(SLICE_BUILD)/results/3_place.def --out $(CI_OUT)/slice-early
	$(SIGNOFF) run signoff/merino_top.toml --early $(TOP_BUILD)/place.def --out $(CI_OUT)/top-early

# the compact layouts through placement, held to the compact's floorplan rules,
# which must fail on a broken copy
ci-compact: compact-top-place
	$(MAKE) compact-floorplan compact-floorplan-fault COMPACT_CHECK_DEPS=

# floorplan and scan targets
FLOORPLAN_CHECK = QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit checks/floorplan.tcl
SLICE_CHECK_LEFS = $(SLICE_TECH_LEF) $(SLICE_CELL_LEFS) $(SLICE_SRAM_LEFS)
TOP_CHECK_LEFS = $(SLICE_CHECK_LEFS) $(SLICE_ABSTRACT)/merino_slice.lef

ci-floorplan: slice-place top-place
	LEVEL=slice DEF=$(SLICE_BUILD)/results/3_place.def LEFS="$(SLICE_CHECK_LEFS)" $(FLOORPLAN_CHECK) \
	  > $(CI_OUT)/floorplan_slice.log 2>&1 || { grep -v '^\[' $(CI_OUT)/floorplan_slice.log; exit 1; }
	@grep -v '^\[' $(CI_OUT)/floorplan_slice.log
	LEVEL=top DEF=$(TOP_BUILD)/place.def LEFS="$(TOP_CHECK_LEFS)" $(FLOORPLAN_CHECK) \
	  > $(CI_OUT)/floorplan_top.log 2>&1 || { grep -v '^\[' $(CI_OUT)/floorplan_top.log; exit 1; }
	@grep -v '^\[' $(CI_OUT)/floorplan_top.log

# the floorplan check must fail on a layout with a turned macro or slice
ci-floorplan-faults: slice-place top-place
	@mkdir -p $(CI_OUT)/faults
	sed -E 's/(u_level0\.u_memory\.u_macro fakeram_256x64 \+ FIXED \( [0-9]+ [0-9]+ \)) FN/\1 N/' \
	  $(SLICE_BUILD)/results/3_place.def > $(CI_OUT)/faults/slice.def
	! LEVEL=slice DEF=$(CI_OUT)/faults/slice.def LEFS="$(SLICE_CHECK_LEFS)" $(FLOORPLAN_CHECK) > $(CI_OUT)/faults/slice.log 2>&1
	grep '^FAIL macros stand in 5 columns' $(CI_OUT)/faults/slice.log
	sed -E 's/(u_slice4 merino_slice \+ FIXED \( [0-9]+ [0-9]+ \)) FS/\1 N/' \
	  $(TOP_BUILD)/place.def > $(CI_OUT)/faults/top.def
	! LEVEL=top DEF=$(CI_OUT)/faults/top.def LEFS="$(TOP_CHECK_LEFS)" $(FLOORPLAN_CHECK) > $(CI_OUT)/faults/top.log 2>&1
	grep '^FAIL u_slice4 is R0, MX planned' $(CI_OUT)/faults/top.log

# pictures of the documents: the routed top and the placed slice
doc/images/top_routed.png: $(TOP_FINAL)/merino_top.png
	convert $< -resize 480x -colors 32 $@

doc/images/slice_placed.png: $(SLICE_PICTURE)
	convert $< -resize 360x -colors 32 $@

.PHONY: pictures
pictures: doc/images/top_routed.png doc/images/slice_placed.png

# sign-off from a clean checkout
# make signoff rebuilds every layout of every release to GDS, and signs off the
# newest release, the compact derivative: slices side by side ahead of the tops,
# since a top reads its slice's report, then their own checks and reports. The
# four compact runs share the cores with SIGNOFF_THREADS=4, six release 1.3 runs
# with SIGNOFF_THREADS=2.
.PHONY: signoff signoff-compact signoff-1.3 signoff-runs-1.3 signoff-1.2 signoff-1.1 signoff-slice signoff-top \
  own-checks own-checks-1.3 own-checks-eco own-checks-grade reports layouts
signoff: layouts signoff-compact own-checks-compact compact-reports

# GDS of every level of every release
layouts: slice-final top-final eco-top grade-top $(foreach revision,$(BLACKHOLE_REVISIONS),blackhole-top-$(revision)) \
  spare-tops reason-tops compact-eco-top

signoff-compact: compact-eco-top
	$(call signoff_side_by_side,merino_slice_compact merino_slice_compact_eco)
	$(call signoff_side_by_side,merino_top_compact merino_top_compact_eco)

# the twelve release 1.3 configurations with their own checks and reports
signoff-1.3: signoff-runs-1.3 own-checks-1.3 reports

# Besides the layouts, the runs read the release 1.2 tops (the spare tops' frozen
# start) and the release 1.3 synthesis with its patched RTL.
signoff-runs-1.3: spare-tops reason-tops reason-synth $(foreach revision,$(BLACKHOLE_REVISIONS),blackhole-top-$(revision))
	$(call signoff_side_by_side,$(call revision_configs,spare,slice) $(call revision_configs,reason,slice))
	$(call signoff_side_by_side,$(call revision_configs,spare,top) $(call revision_configs,reason,top))

own-checks-1.3: rtl-patched $(foreach release,spare reason,$(foreach revision,$(RELEASE_REVISIONS),own-checks-$(release)-$(revision)))
	$(MAKE) check-reset-x RESET_X_RTL="$(REASON_RESET_RTL)" RESET_X_OUT=$(CHECKS)/reason/reset_x
	$(MAKE) reason-equivalence-base reason-equivalence-grade reason-equivalence-fault
	$(MAKE) mask-reports check-masks-fault

# the release 1.2 revisions, with the testbench's release 1.2 rules
signoff-1.2: signoff-blackhole own-checks-blackhole

# the release 1.1 revisions, with the testbench's release 1.1 rules
signoff-1.1: slice-final slice-views top-final eco-top grade-top
	$(call signoff_side_by_side,merino_slice merino_slice_eco merino_slice_grade)
	$(call signoff_side_by_side,merino_top merino_top_eco merino_top_grade)
	$(MAKE) own-checks own-checks-eco own-checks-grade

signoff-slice: slice-final slice-views
	$(SIGNOFF) run signoff/merino_slice.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_ARGS)

signoff-top: signoff-slice top-final
	$(SIGNOFF) run signoff/merino_top.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_ARGS)

# release bars of the compact configurations, side by side, each run in a folder of its own
# (RELEASE_CONFIGS names others, the release 1.3 ones among them)
RELEASE_CONFIGS = merino_slice_compact merino_slice_compact_eco merino_top_compact merino_top_compact_eco

.PHONY: signoff-release
signoff-release:
	@mkdir -p $(BUILD)/signoff-release
	@for config in $(RELEASE_CONFIGS); do \
	  { $(SIGNOFF) run signoff/$$config.toml --release -j $(SIGNOFF_THREADS) $(SIGNOFF_ARGS) --out $(BUILD)/signoff-release/$$config \
	    > $(BUILD)/signoff-release/$$config.log 2>&1; echo $$? > $(BUILD)/signoff-release/$$config.status; } & \
	done; wait
	@failed=0; for config in $(RELEASE_CONFIGS); do \
	  echo "$$config: $$(tail -n 1 $(BUILD)/signoff-release/$$config.log)"; \
	  test "$$(cat $(BUILD)/signoff-release/$$config.status)" = 0 || failed=1; \
	done; exit $$failed

own-checks: slice-final slice-views top-final
	$(MAKE) check-scan-slice check-scan-top check-reset-x check-vt top-flat-timing

# clock and timing-budget figures of every revision
reports: report-clock report-budget

# The ECO keeps every flop and the RTL, so its netlists shift through the base's
# chain order, and the reset check of the RTL stands for both revisions.
own-checks-eco: eco-top
	$(MAKE) check-scan-slice SCAN_SLICE_NETLIST=$(ECO_SLICE_FINAL)/$(SLICE).v SCAN_SLICE_OUT=$(CHECKS)/eco/scan_slice
	$(MAKE) check-scan-top SCAN_TOP_NETLISTS="$(ECO_TOP_FINAL)/merino_top.v $(ECO_SLICE_VIEWS)/$(SLICE).v" \
	  SCAN_TOP_OUT=$(CHECKS)/eco/scan_top
	$(MAKE) check-vt VT_SLICE_DEF=$(ECO_SLICE_DEF) VT_TOP_DEF=$(ECO_TOP_DEF) VT_LIMIT=$(ECO_VT_LIMIT) VT_OUT=$(CHECKS)/eco/vt
	$(MAKE) eco-flat-timing

# The 1.15 GHz revision also keeps every flop, and holds SLVT to the ECO's 28%.
own-checks-grade: grade-top
	$(MAKE) check-scan-slice SCAN_SLICE_NETLIST=$(GRADE_SLICE_FINAL)/$(SLICE).v SCAN_SLICE_OUT=$(CHECKS)/grade/scan_slice
	$(MAKE) check-scan-top SCAN_TOP_NETLISTS="$(GRADE_TOP_FINAL)/merino_top.v $(GRADE_SLICE_VIEWS)/$(SLICE).v" \
	  SCAN_TOP_OUT=$(CHECKS)/grade/scan_top
	$(MAKE) check-vt VT_SLICE_DEF=$(GRADE_SLICE_DEF) VT_TOP_DEF=$(GRADE_TOP_DEF) VT_LIMIT=$(GRADE_VT_LIMIT) VT_OUT=$(CHECKS)/grade/vt
	$(MAKE) grade-flat-timing

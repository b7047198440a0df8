REASON_BUILD = $(BUILD)/reason

# synthesis of the changed rtl
REASON_RTL = $(filter-out rtl/merino_select.v rtl/merino_slice.v,$(SLICE_RTL)) $(RTL_PATCHED_1.3)
REASON_NETLIST = $(REASON_BUILD)/synth/$(SLICE).v
REASON_SYNTH_ENV = SYNTH_TOP=$(SLICE) SYNTH_NETLIST=$(REASON_NETLIST) \
  SYNTH_REPORTS=$(REASON_BUILD)/synth SYNTH_SOURCES="$(REASON_RTL)" \
  SYNTH_LIBS="$(call slice_libs,SS)" SYNTH_LEFS="$(SLICE_TECH_LEF) $(SLICE_CELL_LEFS) $(SLICE_SRAM_LEFS)" \
  SYNTH_DONT_USE="$(SLICE_DONT_USE)" SYNTH_SDC=$(SLICE_FUNC_SDC) SYNTH_SDC_DIR=/opt/signoff

$(REASON_BUILD)/synth.stamp: FORCE $(RTL_PATCHED_1.3)
	@mkdir -p $(@D)
	@echo '$(REASON_SYNTH_ENV) $(SYNTH_RUN)' > $@.settings
	$(call content_stamp,$@,$@.settings $(REASON_RTL) $(SYNTH_SCRIPT) $(SLICE_FUNC_SDC))

$(REASON_NETLIST): $(REASON_BUILD)/synth.stamp
	@mkdir -p $(@D)
	$(REASON_SYNTH_ENV) $(SYNTH_RUN) > $(REASON_BUILD)/synth.log 2>&1 \
	  || { tail -n 40 $(REASON_BUILD)/synth.log; exit 1; }
	@grep -h -A3 "^cells" $(REASON_BUILD)/synth/results.txt

.PHONY: reason-synth
reason-synth: $(REASON_NETLIST)

# metal-only fix of each spare slice
# The changed nets are routed on M2 and M3 with every other net held, so the
# fix leaves the base layers, V3 and M4 and above as they are.
REASON_LAYERS = M2-M3
REASON_SCRIPTS = eco/reconnect.tcl eco/spare_slice.tcl $(HELD_SCRIPTS) $(SLICE_SCRIPTS)/summary.tcl

# reason_stage: layout
define reason_stage
$(REASON_BUILD)/layout-$(1)/$(SLICE).stamp: FORCE | $(SPARE_SLICE_LAYOUT_$(1))/final/$(SLICE).def
	$$(call round_stamp,$$@,$(call spare_slice_env,$(1)) LAYERS=$(REASON_LAYERS),\
	  $(SPARE_SLICE_LAYOUT_$(1))/results/6_final.odb $(SPARE_SLICE_LAYOUT_$(1))/final/$(SLICE).def \
	  $(REASON_SCRIPTS) $(SPARE_SLICE_SDC_$(1)))

$(REASON_BUILD)/layout-$(1)/$(SLICE)/final/$(SLICE).def: $(REASON_BUILD)/layout-$(1)/$(SLICE).stamp
	@rm -rf $(REASON_BUILD)/layout-$(1)/$(SLICE)
	@mkdir -p $(addprefix $(REASON_BUILD)/layout-$(1)/$(SLICE)/,place route final results)
	RECONNECT_IN=$(SPARE_SLICE_LAYOUT_$(1))/results/6_final.odb SPARE_SETTINGS=eco/spare_slice.tcl RECONNECT_OUT=$(REASON_BUILD)/layout-$(1)/$(SLICE)/place \
	  $(PNR_RUN) eco/reconnect.tcl > $(REASON_BUILD)/layout-$(1)/$(SLICE)/place/reconnect.log 2>&1 \
	  || { tail -n 40 $(REASON_BUILD)/layout-$(1)/$(SLICE)/place/reconnect.log; exit 1; }
	@tail -n 1 $(REASON_BUILD)/layout-$(1)/$(SLICE)/place/reconnect.log
	$(call held_route,$(REASON_BUILD)/layout-$(1)/$(SLICE),$(SLICE_HELD_LEFS),$(REASON_LAYERS),\
	  $(SPARE_SLICE_LAYOUT_$(1))/final/$(SLICE).def,$(call spare_slice_env,$(1)))
	cp $(REASON_BUILD)/layout-$(1)/$(SLICE)/final/$(SLICE).odb $(REASON_BUILD)/layout-$(1)/$(SLICE)/results/6_final.odb
	@tail -n 1 $(REASON_BUILD)/layout-$(1)/$(SLICE)/final/end.txt
endef
$(foreach layout,$(SPARE_LAYOUTS),$(eval $(call reason_stage,$(layout))))

.PHONY: reason-slice-layout-base reason-slice-layout-grade
reason-slice-layout-base reason-slice-layout-grade: reason-slice-layout-%: $(REASON_BUILD)/layout-%/$(SLICE)/final/$(SLICE).def

# revisions: the fixed slices under the spare tops
REASON_SLICE_LAYOUT_base = $(REASON_BUILD)/layout-base/$(SLICE)
REASON_SLICE_LAYOUT_grade = $(REASON_BUILD)/layout-grade/$(SLICE)
$(foreach layout,$(SPARE_LAYOUTS),$(eval $(call slice_gds,$(REASON_SLICE_LAYOUT_$(layout)))))
$(foreach revision,$(RELEASE_REVISIONS),$(eval $(call release_revision,reason,$(revision),$(REASON_SLICE_LAYOUT_$(REVISION_LAYOUT_$(revision))),$(SPARE_TOP_LAYOUT_$(REVISION_LAYOUT_$(revision))))))

.PHONY: reason-tops
reason-tops: $(foreach revision,$(RELEASE_REVISIONS),reason-top-$(revision))

# masks that the fix changes
# The report fails when a base layer differs, on the slice and on each merged top.
MASK_REPORTS = $(REASON_BUILD)/masks

define mask_report
$(MASK_REPORTS)/$(1).txt: $(2) $(3) eco/mask_report.py
	@mkdir -p $$(@D)
	$(PYTHON) eco/mask_report.py --before $(2) --after $(3) --out $$@ > /dev/null || { cat $$@; exit 1; }
	@tail -n 1 $$@
endef
$(foreach layout,$(SPARE_LAYOUTS),$(eval $(call mask_report,slice-$(layout),\
  $(SPARE_SLICE_LAYOUT_$(layout))/final/$(SLICE).gds,$(REASON_SLICE_LAYOUT_$(layout))/final/$(SLICE).gds)))
$(foreach revision,$(RELEASE_REVISIONS),$(eval $(call mask_report,top-$(revision),\
  $(spare_TOP_$(revision))/merino_top.gds,$(reason_TOP_$(revision))/merino_top.gds)))

.PHONY: mask-reports check-masks-fault
mask-reports: $(foreach layout,$(SPARE_LAYOUTS),$(MASK_REPORTS)/slice-$(layout).txt) \
  $(foreach revision,$(RELEASE_REVISIONS),$(MASK_REPORTS)/top-$(revision).txt)

# the report must fail on a fixed slice in which one cell moved by one site
check-masks-fault: $(SPARE_SLICE_LAYOUT_base)/final/$(SLICE).gds $(REASON_SLICE_LAYOUT_base)/final/$(SLICE).gds
	@mkdir -p $(MASK_REPORTS)/fault
	$(PYTHON) -c 'import sys, klayout.db as db; layout = db.Layout(); layout.read(sys.argv[1]); \
	  top = layout.top_cell(); instance = next(i for i in top.each_inst() if layout.cell(i.cell_index).name.startswith("INVx2")); \
	  instance.transform(db.Trans(54, 0)); layout.write(sys.argv[2])' \
	  $(REASON_SLICE_LAYOUT_base)/final/$(SLICE).gds $(MASK_REPORTS)/fault/$(SLICE).gds
	! $(PYTHON) eco/mask_report.py --before $(SPARE_SLICE_LAYOUT_base)/final/$(SLICE).gds \
	  --after $(MASK_REPORTS)/fault/$(SLICE).gds --out $(MASK_REPORTS)/fault/report.txt > /dev/null
	grep '^FAIL base layer' $(MASK_REPORTS)/fault/report.txt | head -n 3
	@tail -n 1 $(MASK_REPORTS)/fault/report.txt

# equivalence of the fixed slices with the changed rtl, every point proved
REASON_EQUIVALENCE_SOURCES = $(shell python3 -c 'import json; print(*json.load(open("designs/merino_slice_reason.json"))["files"])')

.PHONY: reason-equivalence-base reason-equivalence-grade reason-equivalence-fault
reason-equivalence-base reason-equivalence-grade: reason-equivalence-%: $(REASON_BUILD)/layout-%/$(SLICE)/final/$(SLICE).def $(RTL_PATCHED_1.3)
	$(call equivalence_run,$(REASON_BUILD)/layout-$*/$(SLICE)/equivalence,$(REASON_BUILD)/layout-$*/$(SLICE)/final/$(SLICE).v,$(REASON_EQUIVALENCE_SOURCES))

# the spare slice, with release 1.2's logic, must fail against the changed rtl
reason-equivalence-fault: $(SPARE_SLICE_LAYOUT_base)/final/$(SLICE).def $(RTL_PATCHED_1.3)
	$(call equivalence_run,$(REASON_BUILD)/equivalence_fault,$(SPARE_SLICE_LAYOUT_base)/final/$(SLICE).v,$(REASON_EQUIVALENCE_SOURCES),1)

# the reset check runs on the changed rtl, which all three fixed revisions share
REASON_RESET_RTL = $(filter-out rtl/merino_select.v rtl/merino_slice.v,$(sort $(wildcard rtl/*.v))) $(RTL_PATCHED_1.3)

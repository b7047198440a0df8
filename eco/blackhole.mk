BLACKHOLE_BUILD = $(BUILD)/blackhole
BLACKHOLE_STAMPS = $(BLACKHOLE_BUILD)/stamps

# synthesis of the changed rtl
BLACKHOLE_SELECT = $(RTL_1.2)/merino_select.v
BLACKHOLE_RTL = $(filter-out rtl/merino_select.v,$(SLICE_RTL)) $(BLACKHOLE_SELECT)
BLACKHOLE_NETLIST = $(BLACKHOLE_BUILD)/synth/$(SLICE).v
BLACKHOLE_SYNTH_ENV = SYNTH_TOP=$(SLICE) SYNTH_NETLIST=$(BLACKHOLE_NETLIST) \
  SYNTH_REPORTS=$(BLACKHOLE_BUILD)/synth SYNTH_SOURCES="$(BLACKHOLE_RTL)" \
  SYNTH_LIBS="$(call slice_libs,SS)" SYNTH_LEFS="$(SLICE_TECH_LEF) $(SLICE_CELL_LEFS) $(SLICE_SRAM_LEFS)" \
  SYNTH_DONT_USE="$(SLICE_DONT_USE)" SYNTH_SDC=$(SLICE_FUNC_SDC) SYNTH_SDC_DIR=/opt/signoff

$(BLACKHOLE_STAMPS)/synth: FORCE $(BLACKHOLE_SELECT)
	@mkdir -p $(@D)
	@echo '$(BLACKHOLE_SYNTH_ENV) $(SYNTH_RUN)' > $@.settings
	$(call content_stamp,$@,$@.settings $(BLACKHOLE_RTL) $(SYNTH_SCRIPT) $(SLICE_FUNC_SDC))

$(BLACKHOLE_NETLIST): $(BLACKHOLE_STAMPS)/synth
	@mkdir -p $(@D)
	$(BLACKHOLE_SYNTH_ENV) $(SYNTH_RUN) > $(BLACKHOLE_BUILD)/synth.log 2>&1 \
	  || { tail -n 40 $(BLACKHOLE_BUILD)/synth.log; exit 1; }
	@grep -h -A3 "^cells" $(BLACKHOLE_BUILD)/synth/results.txt

.PHONY: blackhole-synth
blackhole-synth: $(BLACKHOLE_NETLIST)

# patch of each release 1.1 slice layout
# The base layout serves the base and 1.0 GHz revisions, and is timed at 1,000 ps.
BLACKHOLE_PATCH_SCRIPTS = eco/selection_patch.py eco/derive_patch.py
BLACKHOLE_PATCH_TCL = eco/patch.tcl
BLACKHOLE_LAYOUTS = base grade
BLACKHOLE_IN_base = $(SLICE_RESULTS)/6_final.odb
BLACKHOLE_IN_grade = $(GRADE_SLICE)/results/6_final.odb
BLACKHOLE_START_base = $(SLICE_FINAL)
BLACKHOLE_START_grade = $(GRADE_SLICE_FINAL)
BLACKHOLE_PATCH_PERIOD_base = $(ECO_PERIOD)
BLACKHOLE_PATCH_PERIOD_grade = $(GRADE_PERIOD)
BLACKHOLE_PATCH_SDC_base = $(SLICE_FUNC_SDC) $(ECO_SDC)
BLACKHOLE_PATCH_SDC_grade = $(SLICE_FUNC_SDC) $(GRADE_SDC) $(GRADE_SLICE_ROUND_SDC)
BLACKHOLE_PATCH_ENV = DESIGN_NAME=$(SLICE) PLATFORM_DIR=$(PLATFORM_DIR) SUMMARY=$(SLICE_SCRIPTS)/summary.tcl \
  SLOW_LIBS="$(call slice_libs,SS)" FAST_LIBS="$(call slice_libs,FF)" TOP_LAYER=M5

# blackhole_patch: layout
define blackhole_patch
$(BLACKHOLE_BUILD)/$(1)/$(SLICE)/patch.stamp: FORCE | $(BLACKHOLE_START_$(1))/$(SLICE).def $(BLACKHOLE_NETLIST)
	$$(call round_stamp,$$@,$(BLACKHOLE_PATCH_ENV) SDC_FILES="$(BLACKHOLE_PATCH_SDC_$(1))" CLOCK_PERIOD=$(BLACKHOLE_PATCH_PERIOD_$(1)),\
	  $(BLACKHOLE_IN_$(1)) $(BLACKHOLE_START_$(1))/$(SLICE).v $(BLACKHOLE_NETLIST) $(BLACKHOLE_PATCH_SCRIPTS) $(BLACKHOLE_PATCH_TCL) \
	  $(BLACKHOLE_PATCH_SDC_$(1)) $(SLICE_SCRIPTS)/summary.tcl)

$(BLACKHOLE_BUILD)/$(1)/$(SLICE)/patch/$(SLICE).odb: $(BLACKHOLE_BUILD)/$(1)/$(SLICE)/patch.stamp
	@mkdir -p $$(@D)
	$(PYTHON) eco/selection_patch.py --old $(BLACKHOLE_START_$(1))/$(SLICE).v --new $(BLACKHOLE_NETLIST) \
	  $$(addprefix --lib ,$$(call slice_cell_libs,SS)) --out $$(@D)/patch.json > $$(@D)/derive.log 2>&1 \
	  || { cat $$(@D)/derive.log; exit 1; }
	@cat $$(@D)/derive.log
	$(BLACKHOLE_PATCH_ENV) SDC_FILES="$(BLACKHOLE_PATCH_SDC_$(1))" CLOCK_PERIOD=$(BLACKHOLE_PATCH_PERIOD_$(1)) \
	  PATCH_IN=$(BLACKHOLE_IN_$(1)) PATCH_FILE=$$(@D)/patch.tcl PATCH_OUT=$$(@D) \
	  $(PNR_RUN) $(BLACKHOLE_PATCH_TCL) > $$(@D)/patch.log 2>&1 || { tail -n 40 $$(@D)/patch.log; exit 1; }
	@tail -n 2 $$(@D)/end.txt
endef
$(foreach layout,$(BLACKHOLE_LAYOUTS),$(eval $(call blackhole_patch,$(layout))))

.PHONY: blackhole-patch-base blackhole-patch-grade
blackhole-patch-base blackhole-patch-grade: blackhole-patch-%: $(BLACKHOLE_BUILD)/%/$(SLICE)/patch/$(SLICE).odb

# timing repair of the patched 1.15 GHz layout, its revision's third and last round
# The patch's own cells count neither among the level's instances nor as changes.
BLACKHOLE_GRADE_ROUND = $(BLACKHOLE_BUILD)/grade/$(SLICE)/round3
BLACKHOLE_GRADE_PATCH = $(BLACKHOLE_BUILD)/grade/$(SLICE)/patch
BLACKHOLE_GRADE_ROUND_ENV = $(call grade_slice_env,3) ECO_PATCH=$(BLACKHOLE_GRADE_PATCH)/changes.txt
BLACKHOLE_GRADE_EARLIER = $(GRADE_SLICE)/round1/changes.txt $(GRADE_SLICE)/round2/changes.txt

$(BLACKHOLE_GRADE_ROUND).stamp: FORCE | $(BLACKHOLE_GRADE_PATCH)/$(SLICE).odb
	$(call round_stamp,$@,$(BLACKHOLE_GRADE_ROUND_ENV),$(addprefix $(BLACKHOLE_GRADE_PATCH)/,$(SLICE).odb changes.txt) \
	  $(BLACKHOLE_GRADE_EARLIER) $(GRADE_SLICE_ROUND_INPUTS))

$(BLACKHOLE_GRADE_ROUND)/$(SLICE).odb: $(BLACKHOLE_GRADE_ROUND).stamp
	$(call eco_round,$(BLACKHOLE_GRADE_ROUND_ENV),$(BLACKHOLE_GRADE_PATCH)/$(SLICE).odb,$(BLACKHOLE_GRADE_EARLIER))

# final slices
# The last stage's layout takes the base's folder names, so that the base's view
# scripts read it.
BLACKHOLE_LAST_base = $(BLACKHOLE_BUILD)/base/$(SLICE)/patch
BLACKHOLE_LAST_grade = $(BLACKHOLE_GRADE_ROUND)

define blackhole_slice
BLACKHOLE_FINAL_$(1) = $(BLACKHOLE_BUILD)/$(1)/$(SLICE)/final

$$(BLACKHOLE_FINAL_$(1))/$(SLICE).def: $(BLACKHOLE_LAST_$(1))/$(SLICE).odb
	@mkdir -p $$(@D) $(BLACKHOLE_BUILD)/$(1)/$(SLICE)/results
	cp $$< $(BLACKHOLE_BUILD)/$(1)/$(SLICE)/results/6_final.odb
	cp $$(addprefix $(BLACKHOLE_LAST_$(1))/$(SLICE),.v .spef .def) $$(@D)/

$$(BLACKHOLE_FINAL_$(1))/$(SLICE).gds: $$(BLACKHOLE_FINAL_$(1))/$(SLICE).def $(SLICE_SCRIPTS)/merge_gds.py
	$(GDS_RUN) $(SLICE_SCRIPTS)/merge_gds.py --def $$< --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  $(foreach lef,$(abspath $(SLICE_TECH_LEF) $(SLICE_CELL_LEFS) $(SLICE_SRAM_LEFS)),--lef $(lef)) \
	  $(foreach gds,$(SLICE_CELL_GDS),--gds $(gds)) --allow-empty 'fakeram.*' \
	  --out $$@ > $(BLACKHOLE_BUILD)/$(1)/$(SLICE)/gds.log 2>&1 || { tail -n 20 $(BLACKHOLE_BUILD)/$(1)/$(SLICE)/gds.log; exit 1; }
	@tail -n 1 $(BLACKHOLE_BUILD)/$(1)/$(SLICE)/gds.log
endef
$(foreach layout,$(BLACKHOLE_LAYOUTS),$(eval $(call blackhole_slice,$(layout))))

# slice views of each revision, one session for each corner
# The base and 1.0 GHz revisions share the patched base layout.
BLACKHOLE_REVISIONS = base eco grade
BLACKHOLE_LAYOUT_base = base
BLACKHOLE_LAYOUT_eco = base
BLACKHOLE_LAYOUT_grade = grade
BLACKHOLE_PERIOD_base = 1040
BLACKHOLE_PERIOD_eco = $(ECO_PERIOD)
BLACKHOLE_PERIOD_grade = $(GRADE_PERIOD)
BLACKHOLE_VIEW_SDC_base = $(SLICE_ABSTRACT_SDC)
BLACKHOLE_VIEW_SDC_eco = $(SLICE_ABSTRACT_SDC) $(ECO_SDC)
BLACKHOLE_VIEW_SDC_grade = $(SLICE_ABSTRACT_SDC) $(GRADE_SDC)

define blackhole_views
BLACKHOLE_VIEWS_$(1) = $(BLACKHOLE_BUILD)/$(1)/$(SLICE)/abstract
BLACKHOLE_LAYOUT_DIR_$(1) = $(BLACKHOLE_BUILD)/$(BLACKHOLE_LAYOUT_$(1))/$(SLICE)
BLACKHOLE_VIEW_FILES_$(1) = $$(BLACKHOLE_VIEWS_$(1))/$(SLICE).lef \
  $(foreach corner,$(SLICE_CORNERS),$$(BLACKHOLE_VIEWS_$(1))/$(SLICE)_$(corner).lib) \
  $$(BLACKHOLE_VIEWS_$(1))/$(SLICE).v $$(BLACKHOLE_VIEWS_$(1))/$(SLICE).spef

$$(BLACKHOLE_VIEWS_$(1))/$(SLICE).lef: $$(BLACKHOLE_LAYOUT_DIR_$(1))/final/$(SLICE).def \
  $(addprefix $(SLICE_SCRIPTS)/,abstract_lef.tcl abstract_clearance.py)
	$$(call tool_setting,PNR_ABSTRACT_ARGS)
	@mkdir -p $$(@D)
	$(SLICE_ABSTRACT_ENV) RESULTS_DIR=$$(BLACKHOLE_LAYOUT_DIR_$(1))/results $(PNR_RUN) $(SLICE_SCRIPTS)/abstract_lef.tcl \
	  > $$(@D)/abstract_lef.log 2>&1 || { tail -n 40 $$(@D)/abstract_lef.log; exit 1; }
	$(GDS_RUN) $(SLICE_SCRIPTS)/abstract_clearance.py --lef $$(BLACKHOLE_LAYOUT_DIR_$(1))/results/7_abstract.lef \
	  --tech $(SLICE_TECH_LEF) --cover $(SLICE_ABSTRACT_COVER) --out $$@ >> $$(@D)/abstract_lef.log 2>&1 \
	  || { tail -n 20 $$(@D)/abstract_lef.log; exit 1; }
	@tail -n 1 $$(@D)/abstract_lef.log

$$(BLACKHOLE_VIEWS_$(1))/$(SLICE).sdc: $(BLACKHOLE_VIEW_SDC_$(1))
	@mkdir -p $$(@D)
	cat $$^ > $$@

$$(BLACKHOLE_VIEWS_$(1))/$(SLICE)_%.lib: $$(BLACKHOLE_LAYOUT_DIR_$(1))/final/$(SLICE).def $$(BLACKHOLE_VIEWS_$(1))/$(SLICE).sdc \
  $(SLICE_SCRIPTS)/abstract_lib.tcl
	$(SLICE_LAYOUT_ENV) RESULTS_DIR=$$(BLACKHOLE_LAYOUT_DIR_$(1))/results FINAL_DIR=$$(BLACKHOLE_LAYOUT_DIR_$(1))/final \
	  ABSTRACT_DIR=$$(BLACKHOLE_VIEWS_$(1)) CLOCK_PERIOD=$(BLACKHOLE_PERIOD_$(1)) LIB_FILES="$$(call slice_libs,$$*)" \
	  SDC_FILE=$$(BLACKHOLE_VIEWS_$(1))/$(SLICE).sdc ABSTRACT_CORNER=$$* \
	  $(PNR_RUN) $(SLICE_SCRIPTS)/abstract_lib.tcl > $$(BLACKHOLE_VIEWS_$(1))/abstract_$$*.log 2>&1 \
	  || { tail -n 40 $$(BLACKHOLE_VIEWS_$(1))/abstract_$$*.log; exit 1; }

$$(BLACKHOLE_VIEWS_$(1))/$(SLICE).v $$(BLACKHOLE_VIEWS_$(1))/$(SLICE).spef: $$(BLACKHOLE_VIEWS_$(1))/%: \
  $$(BLACKHOLE_LAYOUT_DIR_$(1))/final/$(SLICE).def
	@mkdir -p $$(@D)
	cp $$(BLACKHOLE_LAYOUT_DIR_$(1))/final/$$* $$@
endef
$(foreach revision,$(BLACKHOLE_REVISIONS),$(eval $(call blackhole_views,$(revision))))

# tops: the released netlist and DEF, merged with the patched slice
BLACKHOLE_TOP_START_base = $(TOP_FINAL)
BLACKHOLE_TOP_START_eco = $(ECO_TOP_FINAL)
BLACKHOLE_TOP_START_grade = $(GRADE_TOP_FINAL)
BLACKHOLE_TOP_SDC_base = $(TOP_FUNC_SDC)
BLACKHOLE_TOP_SDC_eco = $(TOP_FUNC_SDC) $(ECO_SDC)
BLACKHOLE_TOP_SDC_grade = $(TOP_FUNC_SDC) $(GRADE_SDC)

define blackhole_top
BLACKHOLE_TOP_FINAL_$(1) = $(BLACKHOLE_BUILD)/$(1)/merino_top/final
BLACKHOLE_SLICE_GDS_$(1) = $$(BLACKHOLE_LAYOUT_DIR_$(1))/final/$(SLICE).gds

$$(BLACKHOLE_TOP_FINAL_$(1))/merino_top.def: $(BLACKHOLE_TOP_START_$(1))/merino_top.def
	@mkdir -p $$(@D)
	cp $$(addprefix $(BLACKHOLE_TOP_START_$(1))/merino_top,.v .spef .def) $$(@D)/

$$(BLACKHOLE_TOP_FINAL_$(1))/merino_top.gds: $$(BLACKHOLE_TOP_FINAL_$(1))/merino_top.def $$(BLACKHOLE_SLICE_GDS_$(1)) \
  $$(BLACKHOLE_VIEWS_$(1))/$(SLICE).lef $(TOP_SCRIPTS)/merge_gds.py
	$(GDS_RUN) $(TOP_SCRIPTS)/merge_gds.py --def $$< --tech $(TOP_PLATFORM)/KLayout/asap7.lyt \
	  $$(foreach lef,$$(abspath $(TOP_TECH_LEF) $(TOP_CELL_LEFS) $$(BLACKHOLE_VIEWS_$(1))/$(SLICE).lef),--lef $$(lef)) \
	  $(foreach gds,$(TOP_CELL_GDS),--gds $(gds)) --block $$(BLACKHOLE_SLICE_GDS_$(1)) \
	  --allow-empty 'fakeram.*' --out $$@ > $(BLACKHOLE_BUILD)/$(1)/merino_top/gds.log 2>&1 \
	  || { tail -n 20 $(BLACKHOLE_BUILD)/$(1)/merino_top/gds.log; exit 1; }
	@tail -n 1 $(BLACKHOLE_BUILD)/$(1)/merino_top/gds.log

# flat timing of the revision
blackhole-flat-timing-$(1): $$(BLACKHOLE_TOP_FINAL_$(1))/merino_top.def $$(BLACKHOLE_LAYOUT_DIR_$(1))/final/$(SLICE).def
	@mkdir -p $(BLACKHOLE_BUILD)/$(1)/merino_top/reports
	SLOW_LIBS="$$(call flat_libs,SS)" FAST_LIBS="$$(call flat_libs,FF)" \
	    SLICE_NETLIST=$$(BLACKHOLE_LAYOUT_DIR_$(1))/final/$(SLICE).v SLICE_SPEF=$$(BLACKHOLE_LAYOUT_DIR_$(1))/final/$(SLICE).spef \
	    TOP_NETLIST=$$(BLACKHOLE_TOP_FINAL_$(1))/merino_top.v TOP_SPEF=$$(BLACKHOLE_TOP_FINAL_$(1))/merino_top.spef \
	    CLOCK_PERIOD=$(BLACKHOLE_PERIOD_$(1)) FUNC_SDC="$(BLACKHOLE_TOP_SDC_$(1))" REPORTS=$(BLACKHOLE_BUILD)/$(1)/merino_top/reports \
	    $(PNR_RUN) $(TOP_SCRIPTS)/flat_timing.tcl > $(BLACKHOLE_BUILD)/$(1)/merino_top/flat_timing.log 2>&1 \
	    || { tail -n 20 $(BLACKHOLE_BUILD)/$(1)/merino_top/flat_timing.log; exit 1; }
	@cat $(BLACKHOLE_BUILD)/$(1)/merino_top/reports/flat_summary.txt

.PHONY: blackhole-slice-$(1) blackhole-top-$(1) blackhole-flat-timing-$(1)
blackhole-slice-$(1): $$(BLACKHOLE_LAYOUT_DIR_$(1))/final/$(SLICE).def $$(BLACKHOLE_SLICE_GDS_$(1)) $$(BLACKHOLE_VIEW_FILES_$(1))
blackhole-top-$(1): blackhole-slice-$(1) $$(BLACKHOLE_TOP_FINAL_$(1))/merino_top.def $$(BLACKHOLE_TOP_FINAL_$(1))/merino_top.gds
endef
$(foreach revision,$(BLACKHOLE_REVISIONS),$(eval $(call blackhole_top,$(revision))))

# sign-off of the patched revisions
BLACKHOLE_CONFIG_base = blackhole
BLACKHOLE_CONFIG_eco = blackhole_eco
BLACKHOLE_CONFIG_grade = blackhole_grade
BLACKHOLE_NAME_base = blackhole
BLACKHOLE_NAME_eco = blackhole-eco
BLACKHOLE_NAME_grade = blackhole-grade
BLACKHOLE_VT_LIMIT_base = 24
BLACKHOLE_VT_LIMIT_eco = 28
BLACKHOLE_VT_LIMIT_grade = 28

define blackhole_signoff
signoff-blackhole-slice-$(1): blackhole-slice-$(1)
	$(SIGNOFF) run signoff/merino_slice_$(BLACKHOLE_CONFIG_$(1)).toml -j $(SIGNOFF_THREADS) $(SIGNOFF_ARGS)

signoff-blackhole-top-$(1): signoff-blackhole-slice-$(1) blackhole-top-$(1)
	$(SIGNOFF) run signoff/merino_top_$(BLACKHOLE_CONFIG_$(1)).toml -j $(SIGNOFF_THREADS) $(SIGNOFF_ARGS)

# The patch keeps every flop, so the chains keep the release 1.1 order.
own-checks-blackhole-$(1): blackhole-top-$(1)
	$(MAKE) check-scan-slice SCAN_SLICE_NETLIST=$$(BLACKHOLE_LAYOUT_DIR_$(1))/final/$(SLICE).v \
	  SCAN_SLICE_OUT=$(CHECKS)/$(BLACKHOLE_NAME_$(1))/scan_slice
	$(MAKE) check-scan-top SCAN_TOP_NETLISTS="$$(BLACKHOLE_TOP_FINAL_$(1))/merino_top.v $$(BLACKHOLE_VIEWS_$(1))/$(SLICE).v" \
	  SCAN_TOP_OUT=$(CHECKS)/$(BLACKHOLE_NAME_$(1))/scan_top
	$(MAKE) check-vt VT_SLICE_DEF=$$(BLACKHOLE_LAYOUT_DIR_$(1))/final/$(SLICE).def \
	  VT_TOP_DEF=$$(BLACKHOLE_TOP_FINAL_$(1))/merino_top.def VT_LIMIT=$(BLACKHOLE_VT_LIMIT_$(1)) \
	  VT_OUT=$(CHECKS)/$(BLACKHOLE_NAME_$(1))/vt
	$(MAKE) blackhole-flat-timing-$(1)

.PHONY: signoff-blackhole-slice-$(1) signoff-blackhole-top-$(1) own-checks-blackhole-$(1)
endef
$(foreach revision,$(BLACKHOLE_REVISIONS),$(eval $(call blackhole_signoff,$(revision))))

# the reset check runs on the changed rtl, which all three revisions share
BLACKHOLE_RESET_RTL = $(filter-out rtl/merino_select.v,$(sort $(wildcard rtl/*.v))) $(BLACKHOLE_SELECT)

# whole runs of the three revisions side by side, slices first, since each top
# reads its slice's report
BLACKHOLE_SIGNOFF_LOGS = $(BUILD)/signoff-logs

# signoff_side_by_side: configurations
define signoff_side_by_side
	@mkdir -p $(BLACKHOLE_SIGNOFF_LOGS)
	@for config in $(1); do \
	  { $(SIGNOFF) run signoff/$$config.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_ARGS) > $(BLACKHOLE_SIGNOFF_LOGS)/$$config.log 2>&1; \
	    echo $$? > $(BLACKHOLE_SIGNOFF_LOGS)/$$config.status; } & \
	done; wait
	@failed=0; for config in $(1); do \
	  echo "$$config: $$(tail -n 1 $(BLACKHOLE_SIGNOFF_LOGS)/$$config.log)"; \
	  test "$$(cat $(BLACKHOLE_SIGNOFF_LOGS)/$$config.status)" = 0 || failed=1; \
	done; exit $$failed
endef

.PHONY: signoff-blackhole own-checks-blackhole
signoff-blackhole: $(foreach revision,$(BLACKHOLE_REVISIONS),blackhole-top-$(revision))
	$(call signoff_side_by_side,$(foreach revision,$(BLACKHOLE_REVISIONS),merino_slice_$(BLACKHOLE_CONFIG_$(revision))))
	$(call signoff_side_by_side,$(foreach revision,$(BLACKHOLE_REVISIONS),merino_top_$(BLACKHOLE_CONFIG_$(revision))))
own-checks-blackhole: rtl-patched $(foreach revision,$(BLACKHOLE_REVISIONS),own-checks-blackhole-$(revision))
	$(MAKE) check-reset-x RESET_X_RTL="$(BLACKHOLE_RESET_RTL)" RESET_X_OUT=$(CHECKS)/blackhole/reset_x
	$(MAKE) blackhole-equivalence-base blackhole-equivalence-grade

# equivalence of the patched slices with the changed rtl, every point proved
BLACKHOLE_EQUIVALENCE_SOURCES = $(shell python3 -c 'import json; print(*json.load(open("designs/merino_slice_blackhole.json"))["files"])')

.PHONY: blackhole-equivalence-base blackhole-equivalence-grade blackhole-equivalence-fault
blackhole-equivalence-base blackhole-equivalence-grade: blackhole-equivalence-%: $(BLACKHOLE_BUILD)/%/$(SLICE)/final/$(SLICE).def
	$(call equivalence_run,$(BLACKHOLE_BUILD)/$*/$(SLICE)/equivalence,$(BLACKHOLE_BUILD)/$*/$(SLICE)/final/$(SLICE).v,$(BLACKHOLE_EQUIVALENCE_SOURCES))

# the unpatched release 1.1 slice must fail against the changed rtl
blackhole-equivalence-fault: $(SLICE_FINAL_DEF)
	$(call equivalence_run,$(BLACKHOLE_BUILD)/equivalence_fault,$(SLICE_FINAL)/$(SLICE).v,$(BLACKHOLE_EQUIVALENCE_SOURCES),1)

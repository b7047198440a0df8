# hand-off views of both levels and every revision
HANDOFF = $(BUILD)/handoff
HANDOFF_SCRIPTS = flow/handoff
HANDOFF_CHECK = $(HANDOFF)/check
HANDOFF_FAULT = $(HANDOFF)/fault
HANDOFF_COMPACT_REVISIONS = $(foreach revision,$(COMPACT_REVISIONS),compact$(REVISION_DASH_$(revision)))
HANDOFF_REVISIONS = base eco grade blackhole blackhole-eco blackhole-grade reason reason-eco reason-grade \
  $(HANDOFF_COMPACT_REVISIONS)
HANDOFF_LEVELS = $(SLICE) merino_top
HANDOFF_CORNERS = SS TT FF
HANDOFF_MODES = func shift
HANDOFF_LAYER_MAP = $(PLATFORM_DIR)/KLayout/asap7.lyt

# views of the ECO top, from the base's scripts
ECO_TOP_VIEWS = $(ECO_TOP)/views
ECO_TOP_VIEWS_SDC = $(ECO_TOP_VIEWS)/merino_top.sdc
ECO_TOP_VIEW_FILES = $(ECO_TOP_VIEWS)/merino_top.lef $(foreach corner,$(TOP_CORNERS),$(ECO_TOP_VIEWS)/merino_top_$(corner).lib) \
  $(ECO_TOP_VIEWS)/merino_top.v $(ECO_TOP_VIEWS)/merino_top.spef

$(ECO_TOP_VIEWS_SDC): $(TOP_VIEWS_SDC) $(ECO_SDC)
	@mkdir -p $(@D)
	cat $^ > $@

$(ECO_TOP_VIEWS)/merino_top.lef: $(ECO_TOP_DEF) $(TOP_SCRIPTS)/views_lef.tcl $(SLICE_SCRIPTS)/abstract_clearance.py
	$(call tool_setting,PNR_ABSTRACT_ARGS)
	@mkdir -p $(@D) $(ECO_TOP)/abstract
	IN=$(ECO_TOP_FINAL)/merino_top.odb VIEWS_DIR=$(ECO_TOP)/abstract ABSTRACT_ARGS="$(PNR_ABSTRACT_ARGS)" $(PNR_RUN) $(TOP_SCRIPTS)/views_lef.tcl \
	  > $(ECO_TOP)/views_lef.log 2>&1 || { tail -n 40 $(ECO_TOP)/views_lef.log; exit 1; }
	$(GDS_RUN) $(SLICE_SCRIPTS)/abstract_clearance.py --lef $(ECO_TOP)/abstract/merino_top.lef --tech $(TOP_TECH_LEF) \
	  --out $@ >> $(ECO_TOP)/views_lef.log 2>&1 || { tail -n 20 $(ECO_TOP)/views_lef.log; exit 1; }
	@tail -n 1 $(ECO_TOP)/views_lef.log

$(ECO_TOP_VIEWS)/merino_top_%.lib: $(ECO_TOP_DEF) $(ECO_TOP_VIEWS_SDC) $(ECO_SLICE_VIEWS)/$(SLICE)_%.lib $(TOP_SCRIPTS)/views_lib.tcl
	IN=$(ECO_TOP_FINAL)/merino_top.odb CORNER_LIBS="$(strip $(call top_libs,$*)) $(ECO_SLICE_VIEWS)/$(SLICE)_$*.lib" \
	  VIEWS_SDC=$(ECO_TOP_VIEWS_SDC) CLOCK_PERIOD=$(ECO_PERIOD) SPEF=$(ECO_TOP_FINAL)/merino_top.spef \
	  PLATFORM_DIR=$(TOP_PLATFORM) VIEWS_DIR=$(ECO_TOP_VIEWS) VIEWS_CORNER=$* $(PNR_RUN) $(TOP_SCRIPTS)/views_lib.tcl \
	  > $(ECO_TOP)/views_$*.log 2>&1 || { tail -n 40 $(ECO_TOP)/views_$*.log; exit 1; }

$(ECO_TOP_VIEWS)/merino_top.v $(ECO_TOP_VIEWS)/merino_top.spef: $(ECO_TOP_VIEWS)/%: $(ECO_TOP_DEF)
	@mkdir -p $(@D)
	cp $(ECO_TOP_FINAL)/$* $@

# views of the 1.15 GHz top
GRADE_TOP_VIEWS = $(GRADE_TOP)/views
GRADE_TOP_VIEWS_SDC = $(GRADE_TOP_VIEWS)/merino_top.sdc
GRADE_TOP_VIEW_FILES = $(GRADE_TOP_VIEWS)/merino_top.lef $(foreach corner,$(TOP_CORNERS),$(GRADE_TOP_VIEWS)/merino_top_$(corner).lib) \
  $(GRADE_TOP_VIEWS)/merino_top.v $(GRADE_TOP_VIEWS)/merino_top.spef

$(GRADE_TOP_VIEWS_SDC): $(TOP_VIEWS_SDC) $(GRADE_SDC)
	@mkdir -p $(@D)
	cat $^ > $@

$(GRADE_TOP_VIEWS)/merino_top.lef: $(GRADE_TOP_DEF) $(TOP_SCRIPTS)/views_lef.tcl $(SLICE_SCRIPTS)/abstract_clearance.py
	$(call tool_setting,PNR_ABSTRACT_ARGS)
	@mkdir -p $(@D) $(GRADE_TOP)/abstract
	IN=$(GRADE_TOP_FINAL)/merino_top.odb VIEWS_DIR=$(GRADE_TOP)/abstract ABSTRACT_ARGS="$(PNR_ABSTRACT_ARGS)" $(PNR_RUN) $(TOP_SCRIPTS)/views_lef.tcl \
	  > $(GRADE_TOP)/views_lef.log 2>&1 || { tail -n 40 $(GRADE_TOP)/views_lef.log; exit 1; }
	$(GDS_RUN) $(SLICE_SCRIPTS)/abstract_clearance.py --lef $(GRADE_TOP)/abstract/merino_top.lef --tech $(TOP_TECH_LEF) \
	  --out $@ >> $(GRADE_TOP)/views_lef.log 2>&1 || { tail -n 20 $(GRADE_TOP)/views_lef.log; exit 1; }
	@tail -n 1 $(GRADE_TOP)/views_lef.log

$(GRADE_TOP_VIEWS)/merino_top_%.lib: $(GRADE_TOP_DEF) $(GRADE_TOP_VIEWS_SDC) $(GRADE_SLICE_VIEWS)/$(SLICE)_%.lib $(TOP_SCRIPTS)/views_lib.tcl
	IN=$(GRADE_TOP_FINAL)/merino_top.odb CORNER_LIBS="$(strip $(call top_libs,$*)) $(GRADE_SLICE_VIEWS)/$(SLICE)_$*.lib" \
	  VIEWS_SDC=$(GRADE_TOP_VIEWS_SDC) CLOCK_PERIOD=$(GRADE_PERIOD) SPEF=$(GRADE_TOP_FINAL)/merino_top.spef \
	  PLATFORM_DIR=$(TOP_PLATFORM) VIEWS_DIR=$(GRADE_TOP_VIEWS) VIEWS_CORNER=$* $(PNR_RUN) $(TOP_SCRIPTS)/views_lib.tcl \
	  > $(GRADE_TOP)/views_$*.log 2>&1 || { tail -n 40 $(GRADE_TOP)/views_$*.log; exit 1; }

$(GRADE_TOP_VIEWS)/merino_top.v $(GRADE_TOP_VIEWS)/merino_top.spef: $(GRADE_TOP_VIEWS)/%: $(GRADE_TOP_DEF)
	@mkdir -p $(@D)
	cp $(GRADE_TOP_FINAL)/$* $@

# views of the compact tops
# The compact top's own make has the top's rules for its layout and views, so
# the rules that call that make stay out of it, or it would call itself.
CTOP_VIEWS = $(CTOP)/views
CTOP_VIEW_FILES = $(CTOP_VIEWS)/merino_top.lef $(foreach corner,$(TOP_CORNERS),$(CTOP_VIEWS)/merino_top_$(corner).lib) \
  $(CTOP_VIEWS)/merino_top.v $(CTOP_VIEWS)/merino_top.spef $(CTOP_VIEWS)/merino_top.sdc

ifneq ($(TOP_BUILD),$(CTOP))
$(CTOP)/final.odb $(CTOP)/final/merino_top.def $(CTOP)/final/merino_top.gds $(CTOP)/final/merino_top.scan_chains.txt \
  $(CTOP)/spares/spares.txt: FORCE | compact-top

$(CTOP_VIEW_FILES) &: FORCE | compact-top
	$(CTOP_MAKE) top-views
endif

CECO_TOP_VIEWS = $(CECO_TOP)/views
CECO_TOP_VIEWS_SDC = $(CECO_TOP_VIEWS)/merino_top.sdc
CECO_TOP_VIEW_FILES = $(CECO_TOP_VIEWS)/merino_top.lef $(foreach corner,$(TOP_CORNERS),$(CECO_TOP_VIEWS)/merino_top_$(corner).lib) \
  $(CECO_TOP_VIEWS)/merino_top.v $(CECO_TOP_VIEWS)/merino_top.spef

$(CECO_TOP_VIEWS_SDC): $(CTOP_VIEWS)/merino_top.sdc $(ECO_SDC)
	@mkdir -p $(@D)
	cat $^ > $@

$(CECO_TOP_VIEWS)/merino_top.lef: $(CECO_TOP)/final/merino_top.def $(TOP_SCRIPTS)/views_lef.tcl $(SLICE_SCRIPTS)/abstract_clearance.py
	$(call tool_setting,PNR_ABSTRACT_ARGS)
	@mkdir -p $(@D) $(CECO_TOP)/abstract
	IN=$(CECO_TOP)/final/merino_top.odb VIEWS_DIR=$(CECO_TOP)/abstract ABSTRACT_ARGS="$(PNR_ABSTRACT_ARGS)" $(PNR_RUN) $(TOP_SCRIPTS)/views_lef.tcl \
	  > $(CECO_TOP)/views_lef.log 2>&1 || { tail -n 40 $(CECO_TOP)/views_lef.log; exit 1; }
	$(GDS_RUN) $(SLICE_SCRIPTS)/abstract_clearance.py --lef $(CECO_TOP)/abstract/merino_top.lef --tech $(TOP_TECH_LEF) \
	  --out $@ >> $(CECO_TOP)/views_lef.log 2>&1 || { tail -n 20 $(CECO_TOP)/views_lef.log; exit 1; }
	@tail -n 1 $(CECO_TOP)/views_lef.log

$(CECO_TOP_VIEWS)/merino_top_%.lib: $(CECO_TOP)/final/merino_top.def $(CECO_TOP_VIEWS_SDC) $(CECO_SLICE_VIEWS)/$(SLICE)_%.lib \
  $(TOP_SCRIPTS)/views_lib.tcl
	IN=$(CECO_TOP)/final/merino_top.odb CORNER_LIBS="$(strip $(call top_libs,$*)) $(CECO_SLICE_VIEWS)/$(SLICE)_$*.lib" \
	  VIEWS_SDC=$(CECO_TOP_VIEWS_SDC) CLOCK_PERIOD=$(ECO_PERIOD) SPEF=$(CECO_TOP)/final/merino_top.spef \
	  PLATFORM_DIR=$(TOP_PLATFORM) VIEWS_DIR=$(CECO_TOP_VIEWS) VIEWS_CORNER=$* $(PNR_RUN) $(TOP_SCRIPTS)/views_lib.tcl \
	  > $(CECO_TOP)/views_$*.log 2>&1 || { tail -n 40 $(CECO_TOP)/views_$*.log; exit 1; }

$(CECO_TOP_VIEWS)/merino_top.v $(CECO_TOP_VIEWS)/merino_top.spef: $(CECO_TOP_VIEWS)/%: $(CECO_TOP)/final/merino_top.def
	@mkdir -p $(@D)
	cp $(CECO_TOP)/final/$* $@

# views of the patched tops
# The top's layout is the released one, so its abstract is too. Its timing models
# take the patched slice's views of the revision.
BLACKHOLE_TOP_ODB_base = $(TOP_BUILD)/final.odb
BLACKHOLE_TOP_ODB_eco = $(ECO_TOP_FINAL)/merino_top.odb
BLACKHOLE_TOP_ODB_grade = $(GRADE_TOP_FINAL)/merino_top.odb
BLACKHOLE_TOP_RELEASED_VIEWS_base = $(TOP_VIEWS)
BLACKHOLE_TOP_RELEASED_VIEWS_eco = $(ECO_TOP_VIEWS)
BLACKHOLE_TOP_RELEASED_VIEWS_grade = $(GRADE_TOP_VIEWS)
BLACKHOLE_TOP_VIEWS_SDC_base = $(TOP_VIEWS_SDC)
BLACKHOLE_TOP_VIEWS_SDC_eco = $(ECO_TOP_VIEWS_SDC)
BLACKHOLE_TOP_VIEWS_SDC_grade = $(GRADE_TOP_VIEWS_SDC)

define blackhole_top_views
BLACKHOLE_TOP_VIEWS_$(1) = $(BLACKHOLE_BUILD)/$(1)/merino_top/views

$$(BLACKHOLE_TOP_VIEWS_$(1))/merino_top.lef: $(BLACKHOLE_TOP_RELEASED_VIEWS_$(1))/merino_top.lef
	@mkdir -p $$(@D)
	cp $$< $$@

$$(BLACKHOLE_TOP_VIEWS_$(1))/merino_top_%.lib: $$(BLACKHOLE_TOP_FINAL_$(1))/merino_top.def $(BLACKHOLE_TOP_VIEWS_SDC_$(1)) \
  $$(BLACKHOLE_VIEWS_$(1))/$(SLICE)_%.lib $(TOP_SCRIPTS)/views_lib.tcl
	@mkdir -p $$(@D)
	IN=$(BLACKHOLE_TOP_ODB_$(1)) CORNER_LIBS="$$(strip $$(call top_libs,$$*)) $$(BLACKHOLE_VIEWS_$(1))/$(SLICE)_$$*.lib" \
	  VIEWS_SDC=$(BLACKHOLE_TOP_VIEWS_SDC_$(1)) CLOCK_PERIOD=$(BLACKHOLE_PERIOD_$(1)) \
	  SPEF=$$(BLACKHOLE_TOP_FINAL_$(1))/merino_top.spef PLATFORM_DIR=$(TOP_PLATFORM) VIEWS_DIR=$$(@D) VIEWS_CORNER=$$* \
	  $(PNR_RUN) $(TOP_SCRIPTS)/views_lib.tcl > $$(@D)/views_$$*.log 2>&1 || { tail -n 40 $$(@D)/views_$$*.log; exit 1; }

$$(BLACKHOLE_TOP_VIEWS_$(1))/merino_top.v $$(BLACKHOLE_TOP_VIEWS_$(1))/merino_top.spef: $$(BLACKHOLE_TOP_VIEWS_$(1))/%: \
  $$(BLACKHOLE_TOP_FINAL_$(1))/merino_top.def
	@mkdir -p $$(@D)
	cp $$(BLACKHOLE_TOP_FINAL_$(1))/$$* $$@
endef
$(foreach revision,$(BLACKHOLE_REVISIONS),$(eval $(call blackhole_top_views,$(revision))))

# sources of each revision
HANDOFF_base_$(SLICE)_GDS = $(SLICE_FINAL_GDS)
HANDOFF_base_$(SLICE)_VIEWS = $(SLICE_ABSTRACT)
HANDOFF_base_merino_top_GDS = $(TOP_FINAL_GDS)
HANDOFF_base_merino_top_VIEWS = $(TOP_VIEWS)
HANDOFF_eco_$(SLICE)_GDS = $(ECO_SLICE_GDS)
HANDOFF_eco_$(SLICE)_VIEWS = $(ECO_SLICE_VIEWS)
HANDOFF_eco_merino_top_GDS = $(ECO_TOP_GDS)
HANDOFF_eco_merino_top_VIEWS = $(ECO_TOP_VIEWS)
HANDOFF_grade_$(SLICE)_GDS = $(GRADE_SLICE_GDS)
HANDOFF_grade_$(SLICE)_VIEWS = $(GRADE_SLICE_VIEWS)
HANDOFF_grade_merino_top_GDS = $(GRADE_TOP_GDS)
HANDOFF_grade_merino_top_VIEWS = $(GRADE_TOP_VIEWS)
HANDOFF_base_$(SLICE)_DEF = $(SLICE_FINAL_DEF)
HANDOFF_base_merino_top_DEF = $(TOP_FINAL_DEF)
HANDOFF_eco_$(SLICE)_DEF = $(ECO_SLICE_DEF)
HANDOFF_eco_merino_top_DEF = $(ECO_TOP_DEF)
HANDOFF_grade_$(SLICE)_DEF = $(GRADE_SLICE_DEF)
HANDOFF_grade_merino_top_DEF = $(GRADE_TOP_DEF)

# patched revisions, whose base and 1.0 GHz slices are one layout
HANDOFF_PATCHED = blackhole:base blackhole-eco:eco blackhole-grade:grade
$(foreach pair,$(HANDOFF_PATCHED),$(eval revision = $(word 1,$(subst :, ,$(pair)))) $(eval source = $(word 2,$(subst :, ,$(pair)))) \
  $(eval HANDOFF_$(revision)_$(SLICE)_GDS = $(BLACKHOLE_LAYOUT_DIR_$(source))/final/$(SLICE).gds) \
  $(eval HANDOFF_$(revision)_$(SLICE)_DEF = $(BLACKHOLE_LAYOUT_DIR_$(source))/final/$(SLICE).def) \
  $(eval HANDOFF_$(revision)_$(SLICE)_VIEWS = $(BLACKHOLE_VIEWS_$(source))) \
  $(eval HANDOFF_$(revision)_merino_top_GDS = $(BLACKHOLE_TOP_FINAL_$(source))/merino_top.gds) \
  $(eval HANDOFF_$(revision)_merino_top_DEF = $(BLACKHOLE_TOP_FINAL_$(source))/merino_top.def) \
  $(eval HANDOFF_$(revision)_merino_top_VIEWS = $(BLACKHOLE_TOP_VIEWS_$(source))) \
  $(eval HANDOFF_$(revision)_PERIOD = $(BLACKHOLE_PERIOD_$(source))))

# fixed revisions of release 1.3
# Their tops are the spare layouts, whose abstract and timing models are written
# again, with the fixed slice's views of the revision.
REASON_TOP_VIEWS_SDC_base = $(TOP_VIEWS_SDC)
REASON_TOP_VIEWS_SDC_eco = $(ECO_TOP_VIEWS_SDC)
REASON_TOP_VIEWS_SDC_grade = $(GRADE_TOP_VIEWS_SDC)

define reason_top_views
REASON_TOP_VIEWS_$(1) = $(REASON_BUILD)/$(1)/merino_top/views
REASON_TOP_ODB_$(1) = $(SPARE_TOP_LAYOUT_$(REVISION_LAYOUT_$(1)))/final/merino_top.odb

$$(REASON_TOP_VIEWS_$(1))/merino_top.lef: $$(reason_TOP_$(1))/merino_top.def $(TOP_SCRIPTS)/views_lef.tcl $(SLICE_SCRIPTS)/abstract_clearance.py
	$$(call tool_setting,PNR_ABSTRACT_ARGS)
	@mkdir -p $$(@D)/abstract
	IN=$$(REASON_TOP_ODB_$(1)) VIEWS_DIR=$$(@D)/abstract ABSTRACT_ARGS="$(PNR_ABSTRACT_ARGS)" $(PNR_RUN) $(TOP_SCRIPTS)/views_lef.tcl \
	  > $$(@D)/views_lef.log 2>&1 || { tail -n 40 $$(@D)/views_lef.log; exit 1; }
	$(GDS_RUN) $(SLICE_SCRIPTS)/abstract_clearance.py --lef $$(@D)/abstract/merino_top.lef --tech $(TOP_TECH_LEF) \
	  --out $$@ >> $$(@D)/views_lef.log 2>&1 || { tail -n 20 $$(@D)/views_lef.log; exit 1; }

$$(REASON_TOP_VIEWS_$(1))/merino_top_%.lib: $$(reason_TOP_$(1))/merino_top.def $(REASON_TOP_VIEWS_SDC_$(1)) \
  $$(reason_VIEWS_$(1))/$(SLICE)_%.lib $(TOP_SCRIPTS)/views_lib.tcl
	@mkdir -p $$(@D)
	IN=$$(REASON_TOP_ODB_$(1)) CORNER_LIBS="$$(strip $$(call top_libs,$$*)) $$(reason_VIEWS_$(1))/$(SLICE)_$$*.lib" \
	  VIEWS_SDC=$(REASON_TOP_VIEWS_SDC_$(1)) CLOCK_PERIOD=$(REVISION_PERIOD_$(1)) \
	  SPEF=$$(reason_TOP_$(1))/merino_top.spef PLATFORM_DIR=$(TOP_PLATFORM) VIEWS_DIR=$$(@D) VIEWS_CORNER=$$* \
	  $(PNR_RUN) $(TOP_SCRIPTS)/views_lib.tcl > $$(@D)/views_$$*.log 2>&1 || { tail -n 40 $$(@D)/views_$$*.log; exit 1; }

$$(REASON_TOP_VIEWS_$(1))/merino_top.v $$(REASON_TOP_VIEWS_$(1))/merino_top.spef: $$(REASON_TOP_VIEWS_$(1))/%: \
  $$(reason_TOP_$(1))/merino_top.def
	@mkdir -p $$(@D)
	cp $$(reason_TOP_$(1))/$$* $$@

HANDOFF_reason$(REVISION_DASH_$(1))_$(SLICE)_GDS = $$(reason_SLICE_$(1))/final/$(SLICE).gds
HANDOFF_reason$(REVISION_DASH_$(1))_$(SLICE)_DEF = $$(reason_SLICE_$(1))/final/$(SLICE).def
HANDOFF_reason$(REVISION_DASH_$(1))_$(SLICE)_VIEWS = $$(reason_VIEWS_$(1))
HANDOFF_reason$(REVISION_DASH_$(1))_merino_top_GDS = $$(reason_TOP_$(1))/merino_top.gds
HANDOFF_reason$(REVISION_DASH_$(1))_merino_top_DEF = $$(reason_TOP_$(1))/merino_top.def
HANDOFF_reason$(REVISION_DASH_$(1))_merino_top_VIEWS = $$(REASON_TOP_VIEWS_$(1))
HANDOFF_reason$(REVISION_DASH_$(1))_PERIOD = $(REVISION_PERIOD_$(1))
HANDOFF_reason$(REVISION_DASH_$(1))_EXTRA = $(HANDOFF)/reason$(REVISION_DASH_$(1))/spares.txt

$(HANDOFF)/reason$(REVISION_DASH_$(1))/spares.txt: $(SPARE_SLICE_LAYOUT_$(REVISION_LAYOUT_$(1)))/final/$(SLICE).def \
  $(SPARE_TOP_LAYOUT_$(REVISION_LAYOUT_$(1)))/final/merino_top.def $$(reason_SLICE_$(1))/final/$(SLICE).def eco/spare_list.py
	@mkdir -p $$(@D)
	python3 eco/spare_list.py --slice $(SPARE_SLICE_LAYOUT_$(REVISION_LAYOUT_$(1)))/place/spares.txt \
	  --top $(SPARE_TOP_LAYOUT_$(REVISION_LAYOUT_$(1)))/place/spares.txt --used $$(reason_SLICE_$(1))/place/spares_used.txt \
	  --revision reason$(REVISION_DASH_$(1)) --out $$@
endef
$(foreach revision,$(RELEASE_REVISIONS),$(eval $(call reason_top_views,$(revision))))

# compact revisions
# Both revisions list the spares of the compact's own spare stages, which no
# repair or ECO round touches.
$(CSLICE_CHAINS): $(CSLICE_FINAL_DEF)
$(CSLICE_RESULTS)/spares.txt: $(CSLICE_SPARED)

COMPACT_TOP_VIEWS_base = $(CTOP_VIEWS)
COMPACT_TOP_VIEWS_eco = $(CECO_TOP_VIEWS)

# handoff_compact: revision of the compact
define handoff_compact
HANDOFF_compact$(REVISION_DASH_$(1))_$(SLICE)_GDS = $(COMPACT_SLICE_FINAL_$(1))/$(SLICE).gds
HANDOFF_compact$(REVISION_DASH_$(1))_$(SLICE)_DEF = $(COMPACT_SLICE_FINAL_$(1))/$(SLICE).def
HANDOFF_compact$(REVISION_DASH_$(1))_$(SLICE)_VIEWS = $(COMPACT_VIEWS_$(1))
HANDOFF_compact$(REVISION_DASH_$(1))_$(SLICE)_CHAINS = $(CSLICE_CHAINS)
HANDOFF_compact$(REVISION_DASH_$(1))_merino_top_GDS = $(COMPACT_TOP_FINAL_$(1))/merino_top.gds
HANDOFF_compact$(REVISION_DASH_$(1))_merino_top_DEF = $(COMPACT_TOP_FINAL_$(1))/merino_top.def
HANDOFF_compact$(REVISION_DASH_$(1))_merino_top_VIEWS = $(COMPACT_TOP_VIEWS_$(1))
HANDOFF_compact$(REVISION_DASH_$(1))_merino_top_CHAINS = $(CTOP)/final/merino_top.scan_chains.txt
HANDOFF_compact$(REVISION_DASH_$(1))_PERIOD = $(REVISION_PERIOD_$(1))
HANDOFF_compact$(REVISION_DASH_$(1))_EXTRA = $(HANDOFF)/compact$(REVISION_DASH_$(1))/spares.txt

$(HANDOFF)/compact$(REVISION_DASH_$(1))/spares.txt: $(CSLICE_RESULTS)/spares.txt $(CTOP)/spares/spares.txt eco/spare_list.py
	@mkdir -p $$(@D)
	python3 eco/spare_list.py --slice $(CSLICE_RESULTS)/spares.txt --top $(CTOP)/spares/spares.txt \
	  --revision compact$(REVISION_DASH_$(1)) --out $$@

$(HANDOFF_CHECK)/compact$(REVISION_DASH_$(1))/spares.check: $(HANDOFF)/compact$(REVISION_DASH_$(1))/spares.txt \
  $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF)/compact$(REVISION_DASH_$(1))/$(level).def) $(HANDOFF_SCRIPTS)/spare_check.py
	@mkdir -p $$(@D)
	@python3 $(HANDOFF_SCRIPTS)/spare_check.py --spares $(HANDOFF)/compact$(REVISION_DASH_$(1))/spares.txt \
	  --defs $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF)/compact$(REVISION_DASH_$(1))/$(level).def) \
	  --label compact$(REVISION_DASH_$(1)) > $$@ 2>&1 || echo "FAIL compact$(REVISION_DASH_$(1)) spares: the check stopped" >> $$@
endef
$(foreach revision,$(COMPACT_REVISIONS),$(eval $(call handoff_compact,$(revision))))

# clock periods that the read check expects
HANDOFF_base_PERIOD = 1040
HANDOFF_eco_PERIOD = $(ECO_PERIOD)
HANDOFF_grade_PERIOD = $(GRADE_PERIOD)
HANDOFF_SHIFT_PERIOD = 10000

# handoff_files: revision, level
handoff_files = $(addprefix $(HANDOFF)/$(1)/$(2),.gds .def .lef .v $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),_$(mode).sdc))

# The ECOs and the patch keep every flop, so every revision shifts through its base's
# chains. The compact is placed afresh, so its revisions name their own.
HANDOFF_$(SLICE)_CHAINS = $(SLICE_FINAL)/$(SLICE).scan_chains.txt
HANDOFF_merino_top_CHAINS = $(TOP_FINAL)/merino_top.scan_chains.txt

# The top is timed with the slice's hand-off views of its own revision.
# handoff_libs: revision, level, corner
handoff_libs = $(strip $(if $(filter $(SLICE),$(2)),$(call slice_libs,$(3)),$(call top_libs,$(3)) $(HANDOFF)/$(1)/$(SLICE)_$(3).lib))
# handoff_lefs: revision, level
handoff_lefs = $(if $(filter $(SLICE),$(2)),$(SLICE_TECH_LEF) $(SLICE_CELL_LEFS) $(SLICE_SRAM_LEFS),$(TOP_TECH_LEF) $(TOP_CELL_LEFS) $(HANDOFF)/$(1)/$(SLICE).lef)
handoff_slice_files = $(if $(filter $(SLICE),$(2)),,$(HANDOFF)/$(1)/$(SLICE).lef $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)/$(SLICE)_$(corner).lib))

# the func mode of each later revision runs at its own period, with the uncertainty file
# handoff_constraints: revision, level, mode
HANDOFF_LATER_FUNC = eco-func grade-func blackhole-eco-func blackhole-grade-func reason-eco-func reason-grade-func \
  compact-eco-func
handoff_constraints = constraints/$(2)_$(3).sdc $(if $(filter $(HANDOFF_LATER_FUNC),$(1)-$(3)),$(ECO_SDC))
handoff_period_env = $(if $(filter $(HANDOFF_LATER_FUNC),$(1)-$(2)),CLOCK_PERIOD=$(HANDOFF_$(1)_PERIOD))
handoff_period = $(if $(filter func,$(2)),$(HANDOFF_$(1)_PERIOD),$(HANDOFF_SHIFT_PERIOD))

# handoff_read_env: revision, level, corner, mode
handoff_read_env = LEF_FILES="$(strip $(call handoff_lefs,$(1),$(2)))" LIB_FILES="$(call handoff_libs,$(1),$(2),$(3))" \
  NETLIST=$(HANDOFF)/$(1)/$(2).v DESIGN_NAME=$(2) SPEF=$(HANDOFF)/$(1)/$(2)_$(3).spef SDC=$(HANDOFF)/$(1)/$(2)_$(4).sdc \
  PERIOD=$(call handoff_period,$(1),$(4)) CHECK_LABEL="$(1) $(2) $(3) $(4)" \
  $(if $(filter func,$(4)),LEVEL_LIB=$(HANDOFF)/$(1)/$(2)_$(3).lib) \
  $(if $(filter SS,$(3)),REFERENCE=$(HANDOFF_CHECK)/$(1)/$(2)_$(4).slack)

handoff_corner = $(word 1,$(subst _, ,$*))
handoff_mode = $(word 2,$(subst _, ,$*))

# handoff_level: revision, level
define handoff_level
$(HANDOFF)/$(1)/$(2).gds: $(HANDOFF_$(1)_$(2)_GDS)
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF)/$(1)/$(2).def: $(HANDOFF_$(1)_$(2)_DEF)
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF)/$(1)/$(2).scan_chains.txt: $(or $(HANDOFF_$(1)_$(2)_CHAINS),$(HANDOFF_$(2)_CHAINS))
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF)/$(1)/$(2).lef $(HANDOFF)/$(1)/$(2).v: $(HANDOFF)/$(1)/%: $(HANDOFF_$(1)_$(2)_VIEWS)/%
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF)/$(1)/$(2)_%.lib: $(HANDOFF_$(1)_$(2)_VIEWS)/$(2)_%.lib
	@mkdir -p $$(@D)
	cp $$< $$@

# one extraction serves every corner
$(HANDOFF)/$(1)/$(2)_%.spef: $(HANDOFF_$(1)_$(2)_VIEWS)/$(2).spef
	@mkdir -p $$(@D)
	cp $$< $$@

# The project's constraints source a file of this machine, so each mode is read on
# the routed layout at SS and written back with its values resolved.
$(HANDOFF)/$(1)/$(2)_%.sdc: constraints/$(2)_%.sdc $(ECO_SDC) $(HANDOFF)/$(1)/$(2).v $(HANDOFF)/$(1)/$(2)_SS.spef \
  $(call handoff_slice_files,$(1),$(2)) $(HANDOFF_SCRIPTS)/mode_sdc.tcl
	@mkdir -p $(HANDOFF_CHECK)/$(1)
	LEF_FILES="$(strip $(call handoff_lefs,$(1),$(2)))" LIB_FILES="$(call handoff_libs,$(1),$(2),SS)" \
	  NETLIST=$(HANDOFF)/$(1)/$(2).v DESIGN_NAME=$(2) SPEF=$(HANDOFF)/$(1)/$(2)_SS.spef \
	  SDC_FILES="$$(call handoff_constraints,$(1),$(2),$$*)" $$(call handoff_period_env,$(1),$$*) \
	  OUT=$$@ REFERENCE=$(HANDOFF_CHECK)/$(1)/$(2)_$$*.slack $(PNR_RUN) $(HANDOFF_SCRIPTS)/mode_sdc.tcl \
	  > $(HANDOFF_CHECK)/$(1)/$(2)_$$*_sdc.log 2>&1 || { rm -f $$@; tail -n 20 $(HANDOFF_CHECK)/$(1)/$(2)_$$*_sdc.log; exit 1; }

# A check that fails leaves its FAIL lines and lets the others run. handoff-check
# then fails on them, and on any result that holds no PASS line.
$(HANDOFF_CHECK)/$(1)/$(2)_%.read: $(call handoff_files,$(1),$(2)) $(call handoff_slice_files,$(1),$(2)) \
  $(HANDOFF_SCRIPTS)/read_check.tcl $(HANDOFF_SCRIPTS)/session_log.py
	@mkdir -p $$(@D)
	@$$(call handoff_read_env,$(1),$(2),$$(handoff_corner),$$(handoff_mode)) $(PNR_RUN) $(HANDOFF_SCRIPTS)/read_check.tcl \
	  > $$(@:.read=.log) 2>&1 || true
	@python3 $(HANDOFF_SCRIPTS)/session_log.py --log $$(@:.read=.log) --label "$(1) $(2) $$(handoff_corner) $$(handoff_mode)" > $$@ \
	  || echo "FAIL $(1) $(2) $$(handoff_corner) $$(handoff_mode) log: not scanned" >> $$@

$(HANDOFF_CHECK)/$(1)/$(2).layout: $(HANDOFF)/$(1)/$(2).lef $(HANDOFF)/$(1)/$(2).gds $(HANDOFF_SCRIPTS)/lef_gds.py
	@mkdir -p $$(@D)
	@$(GDS_RUN) $(HANDOFF_SCRIPTS)/lef_gds.py --lef $(HANDOFF)/$(1)/$(2).lef --gds $(HANDOFF)/$(1)/$(2).gds \
	  --tech $(HANDOFF_LAYER_MAP) --label "$(1) $(2)" > $$@ 2>&1 || echo "FAIL $(1) $(2) layout: the check stopped" >> $$@
endef

# handoff_revision: revision
define handoff_revision
$(HANDOFF)/$(1)/manifest.txt: $(foreach level,$(HANDOFF_LEVELS),$(call handoff_files,$(1),$(level)) \
  $(HANDOFF)/$(1)/$(level).scan_chains.txt) $(HANDOFF_$(1)_EXTRA) $(HANDOFF_SCRIPTS)/manifest.py
	python3 $(HANDOFF_SCRIPTS)/manifest.py --folder $(HANDOFF)/$(1) --revision $(1) --levels $(HANDOFF_LEVELS) \
	  --corners $(HANDOFF_CORNERS) --modes $(HANDOFF_MODES) --out $$@
endef

$(foreach revision,$(HANDOFF_REVISIONS),$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_level,$(revision),$(level)))))
$(foreach revision,$(HANDOFF_REVISIONS),$(eval $(call handoff_revision,$(revision))))

# handoff_results: revisions
handoff_results = $(foreach revision,$(1),$(foreach level,$(HANDOFF_LEVELS),\
  $(HANDOFF_CHECK)/$(revision)/$(level).layout $(foreach corner,$(HANDOFF_CORNERS),$(foreach mode,$(HANDOFF_MODES),\
  $(HANDOFF_CHECK)/$(revision)/$(level)_$(corner)_$(mode).read))) \
  $(if $(filter $(HANDOFF_COMPACT_REVISIONS),$(revision)),$(HANDOFF_CHECK)/$(revision)/spares.check))
HANDOFF_RESULTS = $(call handoff_results,$(HANDOFF_REVISIONS))
HANDOFF_COMPACT_RESULTS = $(call handoff_results,$(HANDOFF_COMPACT_REVISIONS))

# handoff_summary: file of all results
define handoff_summary
	@cat $^ > $(1)
	@cat $(1)
	@for result in $^; do grep -q '^PASS' $$result || { echo "FAIL $$result holds no result"; exit 1; }; done
	@if grep -q '^FAIL' $(1); then \
	  echo "$@: $$(grep -c '^FAIL' $(1)) items failed"; exit 1; fi
	@echo "$@: all $$(grep -c '^PASS' $(1)) items passed"
endef

.PHONY: handoff handoff-views handoff-check handoff-check-fault eco-top-views grade-top-views compact-eco-top-views \
  handoff-compact handoff-compact-views handoff-compact-check handoff-compact-fault
eco-top-views: $(ECO_TOP_VIEW_FILES)
grade-top-views: $(GRADE_TOP_VIEW_FILES)
compact-eco-top-views: $(CECO_TOP_VIEW_FILES)
handoff-views: $(foreach revision,$(HANDOFF_REVISIONS),$(HANDOFF)/$(revision)/manifest.txt)

handoff: handoff-views
	$(MAKE) handoff-check

handoff-check: $(HANDOFF_RESULTS)
	$(call handoff_summary,$(HANDOFF_CHECK)/results.txt)

# the compact revisions alone, from the compact layouts
handoff-compact-views: $(foreach revision,$(HANDOFF_COMPACT_REVISIONS),$(HANDOFF)/$(revision)/manifest.txt)

handoff-compact: handoff-compact-views
	$(MAKE) handoff-compact-check

handoff-compact-check: $(HANDOFF_COMPACT_RESULTS)
	$(call handoff_summary,$(HANDOFF_CHECK)/results_compact.txt)

# the spare check must fail on a list with one slice spare 0.216 um off its place
HANDOFF_SPARE_FAULT = $(HANDOFF_FAULT)/spare-place

handoff-compact-fault: $(HANDOFF)/compact/spares.txt $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF)/compact/$(level).def) \
  $(HANDOFF_SCRIPTS)/spare_check.py
	@rm -rf $(HANDOFF_SPARE_FAULT)
	@mkdir -p $(HANDOFF_SPARE_FAULT)
	awk '$$1 == "$(SLICE)" && $$2 == "spare_r0c0_inv" { $$5 = sprintf("%.3f", $$5 + 0.216) } { print }' \
	  $(HANDOFF)/compact/spares.txt > $(HANDOFF_SPARE_FAULT)/spares.txt
	! cmp -s $(HANDOFF)/compact/spares.txt $(HANDOFF_SPARE_FAULT)/spares.txt
	python3 $(HANDOFF_SCRIPTS)/spare_check.py --spares $(HANDOFF_SPARE_FAULT)/spares.txt \
	  --defs $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF)/compact/$(level).def) --label spare-place > $(HANDOFF_SPARE_FAULT)/result.txt
	grep '^FAIL spare-place $(SLICE) spares: .*spare_r0c0_inv' $(HANDOFF_SPARE_FAULT)/result.txt
	grep '^PASS spare-place merino_top spares:' $(HANDOFF_SPARE_FAULT)/result.txt

# the read check must fail on each of these copies of the base top's views
HANDOFF_FAULT_ENV = $(call handoff_read_env,base,merino_top,SS,func)

# handoff_expect: fault, item
define handoff_expect
	@grep '^FAIL $(1) $(2)' $(HANDOFF_FAULT)/$(1)/result.txt \
	  || { echo "FAIL fault $(1) was not seen as a failed $(2)"; cat $(HANDOFF_FAULT)/$(1)/result.txt; exit 1; }
endef

# handoff_read_fault: fault, environment, item
define handoff_read_fault
	@mkdir -p $(HANDOFF_FAULT)/$(1)
	@$(HANDOFF_FAULT_ENV) $(2) CHECK_LABEL=$(1) $(PNR_RUN) $(HANDOFF_SCRIPTS)/read_check.tcl > $(HANDOFF_FAULT)/$(1)/read.log 2>&1 || true
	@python3 $(HANDOFF_SCRIPTS)/session_log.py --log $(HANDOFF_FAULT)/$(1)/read.log --label $(1) > $(HANDOFF_FAULT)/$(1)/result.txt
	$(call handoff_expect,$(1),$(3))
endef

# handoff_file_fault: fault, variable, source file, item
define handoff_file_fault
	@mkdir -p $(HANDOFF_FAULT)/$(1)
	@python3 $(HANDOFF_SCRIPTS)/faults.py --kind $(1) --source $(3) --out $(HANDOFF_FAULT)/$(1)/$(notdir $(3))
	$(call handoff_read_fault,$(1),$(2)=$(HANDOFF_FAULT)/$(1)/$(notdir $(3)),$(4))
endef

# handoff_layout_fault: fault, item
define handoff_layout_fault
	@mkdir -p $(HANDOFF_FAULT)/$(1)
	@python3 $(HANDOFF_SCRIPTS)/faults.py --kind $(1) --source $(HANDOFF)/base/merino_top.lef --out $(HANDOFF_FAULT)/$(1)/merino_top.lef
	@$(GDS_RUN) $(HANDOFF_SCRIPTS)/lef_gds.py --lef $(HANDOFF_FAULT)/$(1)/merino_top.lef --gds $(HANDOFF)/base/merino_top.gds \
	  --tech $(HANDOFF_LAYER_MAP) --label $(1) > $(HANDOFF_FAULT)/$(1)/result.txt 2>&1 || true
	$(call handoff_expect,$(1),$(2))
endef

HANDOFF_FAULT_SDC = $(HANDOFF)/base/merino_top_func.sdc

handoff-check-fault: $(call handoff_files,base,merino_top) $(call handoff_slice_files,base,merino_top) \
  $(HANDOFF_SCRIPTS)/faults.py $(HANDOFF_SCRIPTS)/read_check.tcl $(HANDOFF_SCRIPTS)/session_log.py $(HANDOFF_SCRIPTS)/lef_gds.py
	@rm -rf $(HANDOFF_FAULT)
	$(call handoff_file_fault,sdc-source,SDC,$(HANDOFF_FAULT_SDC),sdc:)
	$(call handoff_file_fault,sdc-variable,SDC,$(HANDOFF_FAULT_SDC),sdc:)
	$(call handoff_file_fault,sdc-port,SDC,$(HANDOFF_FAULT_SDC),objects:)
	$(call handoff_expect,sdc-port,read:)
	$(call handoff_file_fault,sdc-output,SDC,$(HANDOFF_FAULT_SDC),constraints:)
	$(call handoff_file_fault,sdc-empty,SDC,$(HANDOFF_FAULT_SDC),paths:)
	$(call handoff_file_fault,sdc-uncertainty,SDC,$(HANDOFF_FAULT_SDC),slacks:)
	$(call handoff_read_fault,period,PERIOD=$(ECO_PERIOD),period:)
	$(call handoff_file_fault,spef-net,SPEF,$(HANDOFF)/base/merino_top_SS.spef,parasitics:)
	$(call handoff_file_fault,lib-pin,LEVEL_LIB,$(HANDOFF)/base/merino_top_SS.lib,merino_top_SS.lib pins:)
	$(call handoff_read_fault,netlist-missing,NETLIST=$(HANDOFF_FAULT)/netlist-missing/merino_top.v,session:)
	$(call handoff_layout_fault,lef-pin,pins:)
	$(call handoff_layout_fault,lef-size,size:)
	$(call handoff_layout_fault,lef-drop,counts:)
	@echo "handoff-check-fault: each of the 13 faults gave its FAIL line"

# the patched tops' views are kept, so that a second run finds them
.SECONDARY: $(foreach revision,$(BLACKHOLE_REVISIONS),$(foreach view,merino_top.lef merino_top.v merino_top.spef \
  $(foreach corner,$(TOP_CORNERS),merino_top_$(corner).lib),$(BLACKHOLE_TOP_VIEWS_$(revision))/$(view)))
.SECONDARY: $(foreach revision,$(RELEASE_REVISIONS),$(foreach view,merino_top.lef merino_top.v merino_top.spef \
  $(foreach corner,$(TOP_CORNERS),merino_top_$(corner).lib),$(REASON_TOP_VIEWS_$(revision))/$(view)))

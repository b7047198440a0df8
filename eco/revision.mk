# revisions of release 1.3
# Each release keeps three revisions. The base and 1.0 GHz revisions share the
# base layouts, and the 1.15 GHz revision has its own.
RELEASE_REVISIONS = base eco grade
REVISION_LAYOUT_base = base
REVISION_LAYOUT_eco = base
REVISION_LAYOUT_grade = grade
REVISION_PERIOD_base = 1040
REVISION_PERIOD_eco = $(ECO_PERIOD)
REVISION_PERIOD_grade = $(GRADE_PERIOD)
REVISION_VIEW_SDC_base = $(SLICE_ABSTRACT_SDC)
REVISION_VIEW_SDC_eco = $(SLICE_ABSTRACT_SDC) $(ECO_SDC)
REVISION_VIEW_SDC_grade = $(SLICE_ABSTRACT_SDC) $(GRADE_SDC)
REVISION_TOP_SDC_base = $(TOP_FUNC_SDC)
REVISION_TOP_SDC_eco = $(TOP_FUNC_SDC) $(ECO_SDC)
REVISION_TOP_SDC_grade = $(TOP_FUNC_SDC) $(GRADE_SDC)
REVISION_VT_LIMIT_base = 24
REVISION_VT_LIMIT_eco = 28
REVISION_VT_LIMIT_grade = 28
REVISION_SUFFIX_base =
REVISION_SUFFIX_eco = _eco
REVISION_SUFFIX_grade = _grade
REVISION_DASH_base =
REVISION_DASH_eco = -eco
REVISION_DASH_grade = -grade

# release_revision: release name (spare or reason), revision, slice layout folder, top layout folder
# The slice layout folder holds results/6_final.odb and final/, as the base
# flow's view scripts expect.
define release_revision
$(1)_VIEWS_$(2) = $(BUILD)/$(1)/$(2)/$(SLICE)/abstract
$(1)_SLICE_$(2) = $(3)
$(1)_TOP_$(2) = $(BUILD)/$(1)/$(2)/merino_top/final
$(1)_VIEW_FILES_$(2) = $$($(1)_VIEWS_$(2))/$(SLICE).lef \
  $(foreach corner,$(SLICE_CORNERS),$$($(1)_VIEWS_$(2))/$(SLICE)_$(corner).lib) \
  $$($(1)_VIEWS_$(2))/$(SLICE).v $$($(1)_VIEWS_$(2))/$(SLICE).spef

$$($(1)_VIEWS_$(2))/$(SLICE).lef: $(3)/final/$(SLICE).def $(addprefix $(SLICE_SCRIPTS)/,abstract_lef.tcl abstract_clearance.py)
	$$(call tool_setting,PNR_ABSTRACT_ARGS)
	@mkdir -p $$(@D)
	$(SLICE_ABSTRACT_ENV) RESULTS_DIR=$(3)/results $(PNR_RUN) $(SLICE_SCRIPTS)/abstract_lef.tcl \
	  > $$(@D)/abstract_lef.log 2>&1 || { tail -n 40 $$(@D)/abstract_lef.log; exit 1; }
	$(GDS_RUN) $(SLICE_SCRIPTS)/abstract_clearance.py --lef $(3)/results/7_abstract.lef \
	  --tech $(SLICE_TECH_LEF) --cover $(SLICE_ABSTRACT_COVER) --out $$@ >> $$(@D)/abstract_lef.log 2>&1 \
	  || { tail -n 20 $$(@D)/abstract_lef.log; exit 1; }
	@tail -n 1 $$(@D)/abstract_lef.log

$$($(1)_VIEWS_$(2))/$(SLICE).sdc: $(REVISION_VIEW_SDC_$(2))
	@mkdir -p $$(@D)
	cat $$^ > $$@

$$($(1)_VIEWS_$(2))/$(SLICE)_%.lib: $(3)/final/$(SLICE).def $$($(1)_VIEWS_$(2))/$(SLICE).sdc $(SLICE_SCRIPTS)/abstract_lib.tcl
	$(SLICE_LAYOUT_ENV) RESULTS_DIR=$(3)/results FINAL_DIR=$(3)/final \
	  ABSTRACT_DIR=$$($(1)_VIEWS_$(2)) CLOCK_PERIOD=$(REVISION_PERIOD_$(2)) LIB_FILES="$$(call slice_libs,$$*)" \
	  SDC_FILE=$$($(1)_VIEWS_$(2))/$(SLICE).sdc ABSTRACT_CORNER=$$* \
	  $(PNR_RUN) $(SLICE_SCRIPTS)/abstract_lib.tcl > $$($(1)_VIEWS_$(2))/abstract_$$*.log 2>&1 \
	  || { tail -n 40 $$($(1)_VIEWS_$(2))/abstract_$$*.log; exit 1; }

$$($(1)_VIEWS_$(2))/$(SLICE).v $$($(1)_VIEWS_$(2))/$(SLICE).spef: $$($(1)_VIEWS_$(2))/%: $(3)/final/$(SLICE).def
	@mkdir -p $$(@D)
	cp $(3)/final/$$* $$@

# the top of the revision: its layout, merged with the revision's slice
$$($(1)_TOP_$(2))/merino_top.def: $(4)/final/merino_top.def
	@mkdir -p $$(@D)
	cp $$(addprefix $(4)/final/merino_top,.v .spef .def) $$(@D)/

$$($(1)_TOP_$(2))/merino_top.gds: $$($(1)_TOP_$(2))/merino_top.def $(3)/final/$(SLICE).gds \
  $$($(1)_VIEWS_$(2))/$(SLICE).lef $(TOP_SCRIPTS)/merge_gds.py
	$(GDS_RUN) $(TOP_SCRIPTS)/merge_gds.py --def $$< --tech $(TOP_PLATFORM)/KLayout/asap7.lyt \
	  $$(foreach lef,$$(abspath $(TOP_TECH_LEF) $(TOP_CELL_LEFS) $$($(1)_VIEWS_$(2))/$(SLICE).lef),--lef $$(lef)) \
	  $(foreach gds,$(TOP_CELL_GDS),--gds $(gds)) --block $(3)/final/$(SLICE).gds \
	  --allow-empty 'fakeram.*' --out $$@ > $$(@D)/gds.log 2>&1 || { tail -n 20 $$(@D)/gds.log; exit 1; }
	@tail -n 1 $$(@D)/gds.log

$(1)-flat-timing-$(2): $$($(1)_TOP_$(2))/merino_top.def $(3)/final/$(SLICE).def
	@mkdir -p $(BUILD)/$(1)/$(2)/merino_top/reports
	SLOW_LIBS="$$(call flat_libs,SS)" FAST_LIBS="$$(call flat_libs,FF)" \
	    SLICE_NETLIST=$(3)/final/$(SLICE).v SLICE_SPEF=$(3)/final/$(SLICE).spef \
	    TOP_NETLIST=$$($(1)_TOP_$(2))/merino_top.v TOP_SPEF=$$($(1)_TOP_$(2))/merino_top.spef \
	    CLOCK_PERIOD=$(REVISION_PERIOD_$(2)) FUNC_SDC="$(REVISION_TOP_SDC_$(2))" REPORTS=$(BUILD)/$(1)/$(2)/merino_top/reports \
	    $(PNR_RUN) $(TOP_SCRIPTS)/flat_timing.tcl > $(BUILD)/$(1)/$(2)/merino_top/flat_timing.log 2>&1 \
	    || { tail -n 20 $(BUILD)/$(1)/$(2)/merino_top/flat_timing.log; exit 1; }
	@cat $(BUILD)/$(1)/$(2)/merino_top/reports/flat_summary.txt

.PHONY: $(1)-slice-$(2) $(1)-top-$(2) $(1)-flat-timing-$(2) signoff-$(1)-slice-$(2) signoff-$(1)-top-$(2) own-checks-$(1)-$(2)
$(1)-slice-$(2): $(3)/final/$(SLICE).def $(3)/final/$(SLICE).gds $$($(1)_VIEW_FILES_$(2))
$(1)-top-$(2): $(1)-slice-$(2) $$($(1)_TOP_$(2))/merino_top.def $$($(1)_TOP_$(2))/merino_top.gds

signoff-$(1)-slice-$(2): $(1)-slice-$(2)
	$(SIGNOFF) run signoff/merino_slice_$(1)$(REVISION_SUFFIX_$(2)).toml -j $(SIGNOFF_THREADS) $(SIGNOFF_ARGS)

signoff-$(1)-top-$(2): signoff-$(1)-slice-$(2) $(1)-top-$(2)
	$(SIGNOFF) run signoff/merino_top_$(1)$(REVISION_SUFFIX_$(2)).toml -j $(SIGNOFF_THREADS) $(SIGNOFF_ARGS)

# Spares and the fix keep every flop, so the chains keep the release 1.1 order.
own-checks-$(1)-$(2): $(1)-top-$(2)
	$(MAKE) check-scan-slice SCAN_SLICE_NETLIST=$(3)/final/$(SLICE).v SCAN_SLICE_OUT=$(CHECKS)/$(1)$(REVISION_DASH_$(2))/scan_slice
	$(MAKE) check-scan-top SCAN_TOP_NETLISTS="$$($(1)_TOP_$(2))/merino_top.v $$($(1)_VIEWS_$(2))/$(SLICE).v" \
	  SCAN_TOP_OUT=$(CHECKS)/$(1)$(REVISION_DASH_$(2))/scan_top
	$(MAKE) check-vt VT_SLICE_DEF=$(3)/final/$(SLICE).def VT_TOP_DEF=$$($(1)_TOP_$(2))/merino_top.def \
	  VT_LIMIT=$(REVISION_VT_LIMIT_$(2)) VT_OUT=$(CHECKS)/$(1)$(REVISION_DASH_$(2))/vt
	$(MAKE) $(1)-flat-timing-$(2)
endef

# configurations of a release, slices first, since each top reads its slice's report
revision_configs = $(foreach revision,$(RELEASE_REVISIONS),merino_$(2)_$(1)$(REVISION_SUFFIX_$(revision)))

# slice_gds: slice layout folder
define slice_gds
$(1)/final/$(SLICE).gds: $(1)/final/$(SLICE).def $(SLICE_SCRIPTS)/merge_gds.py
	$(GDS_RUN) $(SLICE_SCRIPTS)/merge_gds.py --def $$< --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  $(foreach lef,$(abspath $(SLICE_TECH_LEF) $(SLICE_CELL_LEFS) $(SLICE_SRAM_LEFS)),--lef $(lef)) \
	  $(foreach gds,$(SLICE_CELL_GDS),--gds $(gds)) --allow-empty 'fakeram.*' \
	  --out $$@ > $(1)/gds.log 2>&1 || { tail -n 20 $(1)/gds.log; exit 1; }
	@tail -n 1 $(1)/gds.log
endef

# compact derivative of release 1.4
# The compact slice and top run the flow's own stage scripts under build/compact,
# with the compact floorplan and a spare stage between placement and the clock
# tree. Only the floorplan script and the settings are the compact's own.
COMPACT_BUILD = $(BUILD)/compact
CSLICE = $(COMPACT_BUILD)/$(SLICE)
CSLICE_RESULTS = $(CSLICE)/results
CSLICE_PLACED_DIR = $(CSLICE)/placed
CSLICE_REPORTS = $(CSLICE)/reports
CSLICE_LOGS = $(CSLICE)/logs
CSLICE_STAMPS = $(CSLICE)/stamps
CSLICE_FINAL = $(CSLICE)/final
CSLICE_ABSTRACT = $(CSLICE)/abstract
COMPACT_SCRIPTS = flow/compact

# the floorplan that the compact builds on, among the attempts of its record
COMPACT_FLOORPLAN ?= $(COMPACT_SCRIPTS)/attempt5.tcl
COMPACT_SPARES = $(COMPACT_SCRIPTS)/spare_slice.tcl

# synthesis of the release 1.3 rtl, afresh
CSLICE_NETLIST = $(CSLICE)/synth/$(SLICE).v
CSLICE_SYNTH_ENV = SYNTH_TOP=$(SLICE) SYNTH_NETLIST=$(CSLICE_NETLIST) \
  SYNTH_REPORTS=$(CSLICE)/synth SYNTH_SOURCES="$(REASON_RTL)" \
  SYNTH_LIBS="$(call slice_libs,SS)" SYNTH_LEFS="$(SLICE_TECH_LEF) $(SLICE_CELL_LEFS) $(SLICE_SRAM_LEFS)" \
  SYNTH_DONT_USE="$(SLICE_DONT_USE)" SYNTH_SDC=$(SLICE_FUNC_SDC) SYNTH_SDC_DIR=/opt/signoff

$(CSLICE_STAMPS)/synth: FORCE $(RTL_PATCHED_1.3)
	@mkdir -p $(@D)
	@echo '$(CSLICE_SYNTH_ENV) $(SYNTH_RUN)' > $@.settings
	$(call content_stamp,$@,$@.settings $(REASON_RTL) $(SYNTH_SCRIPT) $(SLICE_FUNC_SDC))

$(CSLICE_NETLIST): $(CSLICE_STAMPS)/synth
	@mkdir -p $(@D) $(CSLICE_LOGS)
	$(CSLICE_SYNTH_ENV) $(SYNTH_RUN) > $(CSLICE_LOGS)/1_synth.log 2>&1 \
	  || { tail -n 40 $(CSLICE_LOGS)/1_synth.log; exit 1; }
	@grep -h -A3 "^cells" $(CSLICE)/synth/results.txt

# stage environments: floorplan and placement write to placed/, the spare stage
# hands the placed layout on to results/, where the clock tree and routing go on
CSLICE_ENV = $(SLICE_LAYOUT_ENV) SYNTH_NETLIST=$(CSLICE_NETLIST) RESULTS_DIR=$(CSLICE_PLACED_DIR) \
  REPORTS_DIR=$(CSLICE_REPORTS)
CSLICE_FLOORPLAN_ENV = $(CSLICE_ENV) SLICE_SCRIPTS=$(SLICE_SCRIPTS) FLOORPLAN_SETTINGS=$(COMPACT_FLOORPLAN)
CSLICE_PLACE_ENV = $(CSLICE_ENV) REPAIR_ARGS="$(PNR_REPAIR_ARGS)"
CSLICE_SPARE_ENV = LIB_FILES="$(call slice_libs,SS)" SPARE_IN=$(CSLICE_PLACED_DIR)/3_place.odb \
  SPARE_SETTINGS=$(COMPACT_SPARES) SPARE_OUT=$(CSLICE_RESULTS)
CSLICE_CORNER_ENV = $(SLICE_CORNER_ENV) SYNTH_NETLIST=$(CSLICE_NETLIST) RESULTS_DIR=$(CSLICE_RESULTS) \
  REPORTS_DIR=$(CSLICE_REPORTS)
CSLICE_FINAL_ENV = $(CSLICE_CORNER_ENV) FINAL_DIR=$(CSLICE_FINAL)

# compact_stage: stamp inputs, environment, script, log name, output
define compact_slice_stage
$(CSLICE_STAMPS)/$(4): FORCE | $(1)
	@mkdir -p $$(@D)
	@echo '$(2) $(PNR_RUN)' > $$@.settings
	$$(call content_stamp,$$@,$$@.settings $(1) $(3))

$(5): $(CSLICE_STAMPS)/$(4)
	@mkdir -p $(CSLICE_RESULTS) $(CSLICE_PLACED_DIR) $(CSLICE_REPORTS) $(CSLICE_LOGS)
	$(2) $(PNR_RUN) $(firstword $(3)) > $(CSLICE_LOGS)/$(4).log 2>&1 || { tail -n 40 $(CSLICE_LOGS)/$(4).log; exit 1; }
endef

CSLICE_FLOORPLAN = $(CSLICE_PLACED_DIR)/2_floorplan.odb
CSLICE_PLACED = $(CSLICE_PLACED_DIR)/3_place.odb
CSLICE_SPARED = $(CSLICE_RESULTS)/3_place.odb
CSLICE_CTS = $(CSLICE_RESULTS)/4_cts.odb
CSLICE_ROUTED = $(CSLICE_RESULTS)/5_route.odb
CSLICE_FINAL_DEF = $(CSLICE_FINAL)/$(SLICE).def
CSLICE_FINAL_GDS = $(CSLICE_FINAL)/$(SLICE).gds

$(eval $(call compact_slice_stage,$(CSLICE_NETLIST),$(CSLICE_FLOORPLAN_ENV),\
  $(COMPACT_SCRIPTS)/floorplan.tcl $(COMPACT_FLOORPLAN) $(addprefix $(SLICE_SCRIPTS)/,pins.tcl pdn.tcl scan_swap.tcl) $(SLICE_FUNC_SDC),2_floorplan,$(CSLICE_FLOORPLAN)))
$(eval $(call compact_slice_stage,$(CSLICE_FLOORPLAN),$(CSLICE_PLACE_ENV),\
  $(addprefix $(SLICE_SCRIPTS)/,place.tcl global_place.tcl scan_stitch.tcl) $(SLICE_FUNC_SDC),3_place,$(CSLICE_PLACED)))
$(eval $(call compact_slice_stage,$(CSLICE_PLACED),$(CSLICE_SPARE_ENV),\
  $(COMPACT_SCRIPTS)/spares.tcl $(COMPACT_SPARES),3_spares,$(CSLICE_SPARED)))
$(eval $(call compact_slice_stage,$(CSLICE_SPARED),$(CSLICE_CORNER_ENV),\
  $(addprefix $(SLICE_SCRIPTS)/,cts.tcl summary.tcl) $(SLICE_FUNC_SDC),4_cts,$(CSLICE_CTS)))
$(eval $(call compact_slice_stage,$(CSLICE_CTS),$(CSLICE_CORNER_ENV),\
  $(addprefix $(SLICE_SCRIPTS)/,route.tcl summary.tcl) $(SLICE_FUNC_SDC),5_route,$(CSLICE_ROUTED)))
$(eval $(call compact_slice_stage,$(CSLICE_ROUTED),$(CSLICE_FINAL_ENV),\
  $(addprefix $(SLICE_SCRIPTS)/,final.tcl summary.tcl) $(SLICE_FUNC_SDC),6_final,$(CSLICE_FINAL_DEF)))

$(eval $(call slice_gds,$(CSLICE)))

# the final stage writes the database that the rounds and views start from
$(CSLICE_RESULTS)/6_final.odb: $(CSLICE_FINAL_DEF)

# views for the top, one session for each corner, from an SDC without the driving cell
CSLICE_ABSTRACT_FILES = $(CSLICE_ABSTRACT)/$(SLICE).lef $(foreach corner,$(SLICE_CORNERS),$(CSLICE_ABSTRACT)/$(SLICE)_$(corner).lib) \
  $(CSLICE_ABSTRACT)/$(SLICE).v $(CSLICE_ABSTRACT)/$(SLICE).spef

$(CSLICE_ABSTRACT)/$(SLICE).lef: $(CSLICE_FINAL_DEF) $(addprefix $(SLICE_SCRIPTS)/,abstract_lef.tcl abstract_clearance.py)
	$(call tool_setting,PNR_ABSTRACT_ARGS)
	@mkdir -p $(@D)
	$(SLICE_ABSTRACT_ENV) RESULTS_DIR=$(CSLICE_RESULTS) $(PNR_RUN) $(SLICE_SCRIPTS)/abstract_lef.tcl \
	  > $(CSLICE_LOGS)/7_abstract_lef.log 2>&1 || { tail -n 40 $(CSLICE_LOGS)/7_abstract_lef.log; exit 1; }
	$(GDS_RUN) $(SLICE_SCRIPTS)/abstract_clearance.py --lef $(CSLICE_RESULTS)/7_abstract.lef --tech $(SLICE_TECH_LEF) \
	  --cover $(SLICE_ABSTRACT_COVER) --out $@ >> $(CSLICE_LOGS)/7_abstract_lef.log 2>&1 \
	  || { tail -n 20 $(CSLICE_LOGS)/7_abstract_lef.log; exit 1; }
	@tail -n 1 $(CSLICE_LOGS)/7_abstract_lef.log

$(CSLICE_ABSTRACT)/$(SLICE)_%.lib: $(CSLICE_FINAL_DEF) $(SLICE_ABSTRACT_SDC) $(SLICE_SCRIPTS)/abstract_lib.tcl
	@mkdir -p $(@D)
	$(SLICE_LAYOUT_ENV) RESULTS_DIR=$(CSLICE_RESULTS) FINAL_DIR=$(CSLICE_FINAL) ABSTRACT_DIR=$(CSLICE_ABSTRACT) \
	  LIB_FILES="$(call slice_libs,$*)" SDC_FILE=$(SLICE_ABSTRACT_SDC) ABSTRACT_CORNER=$* \
	  $(PNR_RUN) $(SLICE_SCRIPTS)/abstract_lib.tcl > $(CSLICE_LOGS)/7_abstract_$*.log 2>&1 \
	  || { tail -n 40 $(CSLICE_LOGS)/7_abstract_$*.log; exit 1; }

$(CSLICE_ABSTRACT)/$(SLICE).v $(CSLICE_ABSTRACT)/$(SLICE).spef: $(CSLICE_ABSTRACT)/%: $(CSLICE_FINAL_DEF)
	@mkdir -p $(@D)
	cp $(CSLICE_FINAL)/$* $@

.PHONY: compact-slice-synth compact-slice-floorplan compact-slice-place compact-slice-spares compact-slice-cts \
  compact-slice-route compact-slice-final compact-slice-views
compact-slice-synth: $(CSLICE_NETLIST)
compact-slice-floorplan: $(CSLICE_FLOORPLAN)
compact-slice-place: $(CSLICE_PLACED)
compact-slice-spares: $(CSLICE_SPARED)
compact-slice-cts: $(CSLICE_CTS)
compact-slice-route: $(CSLICE_ROUTED)
compact-slice-final: $(CSLICE_FINAL_DEF) $(CSLICE_FINAL_GDS)
compact-slice-views: $(CSLICE_ABSTRACT_FILES)

# compact top
# The top's own stages run on the compact slice's views, in a make of their own
# with the top's build folder under build/compact, and the spare stage stands
# between their placement and clock tree.
CTOP = $(COMPACT_BUILD)/merino_top
CTOP_SPARES = $(COMPACT_SCRIPTS)/spare_top.tcl
CTOP_MAKE = $(MAKE) --no-print-directory TOP_BUILD=$(CTOP) TOP_SLICE_VIEWS=$(CSLICE_ABSTRACT) \
  TOP_SLICE_GDS=$(CSLICE_FINAL_GDS) TOP_CTS_AFTER=$(CTOP)/spares.stamp TOP_CTS_IN=$(CTOP)/spares/3_place.odb \
  TOP_SLICE_FINAL_NETLIST=$(CSLICE_FINAL)/$(SLICE).v TOP_SLICE_FINAL_SPEF=$(CSLICE_FINAL)/$(SLICE).spef
CTOP_SPARE_ENV = LIB_FILES="$(TOP_SLOW_LIBS) $(CSLICE_ABSTRACT)/$(SLICE)_SS.lib" SPARE_IN=$(CTOP)/place.odb \
  SPARE_SETTINGS=$(CTOP_SPARES) SPARE_OUT=$(CTOP)/spares

# The spare stage reads the placed top, whose rules are the top's own, in the
# make of the compact top.
$(CTOP)/spares.stamp: $(CTOP)/place.stamp FORCE
	@echo '$(CTOP_SPARE_ENV) $(PNR_RUN)' > $@.settings
	$(call content_stamp,$@,$< $@.settings $(COMPACT_SCRIPTS)/spares.tcl $(CTOP_SPARES))

$(CTOP)/spares/3_place.odb: $(CTOP)/spares.stamp | $(CTOP)/place.odb
	@mkdir -p $(@D)
	$(CTOP_SPARE_ENV) $(PNR_RUN) $(COMPACT_SCRIPTS)/spares.tcl > $(CTOP)/spares.log 2>&1 \
	  || { tail -n 40 $(CTOP)/spares.log; exit 1; }
	@cat $(@D)/spare_summary.txt

.PHONY: compact-top-place compact-top compact-top-views compact-flat-timing compact-slice compact
compact-slice: compact-slice-final compact-slice-views
compact-top-place: compact-slice
	$(CTOP_MAKE) top-place
compact-top: compact-slice
	$(CTOP_MAKE) top-final
compact-top-views: compact-top
	$(CTOP_MAKE) top-views
compact-flat-timing: compact-top
	$(CTOP_MAKE) top-flat-timing
compact: compact-top

# timing ECO rounds of the 1.0 GHz revision
# The rounds run the ECO's own script and settings on the routed compact
# databases. A level takes as many rounds as its figures need, three at most.
CECO = $(COMPACT_BUILD)/eco
CECO_SLICE = $(CECO)/$(SLICE)
CECO_TOP = $(CECO)/merino_top
COMPACT_ECO_SLICE_ROUNDS ?= 1
COMPACT_ECO_TOP_ROUNDS ?= 1
CECO_SLICE_VIEWS = $(CECO_SLICE)/abstract
CECO_TOP_ENV = DESIGN_NAME=merino_top PLATFORM_DIR=$(TOP_PLATFORM) SUMMARY=$(TOP_SUMMARY) \
  SLOW_LIBS="$(TOP_SLOW_LIBS) $(CECO_SLICE_VIEWS)/$(SLICE)_SS.lib" \
  FAST_LIBS="$(TOP_FAST_LIBS) $(CECO_SLICE_VIEWS)/$(SLICE)_FF.lib" \
  SDC_FILES="$(TOP_FUNC_SDC) $(ECO_SDC)" CLOCK_PERIOD=$(ECO_PERIOD) ECO_DONT_USE="$(TOP_LAYOUT_DONT_USE) SDF*" \
  TOP_LAYER=M7 SETUP_MARGIN=$(ECO_TOP_SETUP_MARGIN) HOLD_MARGIN=5 HOLD_REPAIR_ARGS="$(PNR_HOLD_REPAIR_ARGS)"

# compact_rounds: folder, design, environment, start database, extra inputs
define compact_rounds
$(1)/round1.stamp: FORCE | $(4) $(5)
	$$(call round_stamp,$$@,$(3),$(4) $(5) $(ECO_SCRIPT) $(ECO_SDC) $(SLICE_SCRIPTS)/summary.tcl)

$(1)/round1/$(2).odb: $(1)/round1.stamp
	$$(call eco_round,$(3),$(4),)

$(1)/round2.stamp: FORCE | $(1)/round1/$(2).odb
	$$(call round_stamp,$$@,$(3),$(1)/round1/$(2).odb $(1)/round1/changes.txt $(5) $(ECO_SCRIPT) $(ECO_SDC) $(SLICE_SCRIPTS)/summary.tcl)

$(1)/round2/$(2).odb: $(1)/round2.stamp
	$$(call eco_round,$(3),$(1)/round1/$(2).odb,$(1)/round1/changes.txt)

$(1)/round3.stamp: FORCE | $(1)/round2/$(2).odb
	$$(call round_stamp,$$@,$(3),$(1)/round2/$(2).odb $(1)/round2/changes.txt $(1)/round1/changes.txt $(5) \
	  $(ECO_SCRIPT) $(ECO_SDC) $(SLICE_SCRIPTS)/summary.tcl)

$(1)/round3/$(2).odb: $(1)/round3.stamp
	$$(call eco_round,$(3),$(1)/round2/$(2).odb,$(1)/round1/changes.txt $(1)/round2/changes.txt)
endef
$(eval $(call compact_rounds,$(CECO_SLICE),$(SLICE),$(ECO_SLICE_ENV),$(CSLICE_RESULTS)/6_final.odb,))
$(eval $(call compact_rounds,$(CECO_TOP),merino_top,$(CECO_TOP_ENV),$(CTOP)/final.odb,\
  $(CECO_SLICE_VIEWS)/$(SLICE)_SS.lib $(CECO_SLICE_VIEWS)/$(SLICE)_FF.lib))

# the last round's layout, under the base's folder names
$(CECO_SLICE)/final/$(SLICE).def: $(CECO_SLICE)/round$(COMPACT_ECO_SLICE_ROUNDS)/$(SLICE).odb
	@mkdir -p $(@D) $(CECO_SLICE)/results
	cp $< $(CECO_SLICE)/results/6_final.odb
	cp $(addprefix $(CECO_SLICE)/round$(COMPACT_ECO_SLICE_ROUNDS)/$(SLICE),.v .spef .def) $(@D)/

$(eval $(call slice_gds,$(CECO_SLICE)))

CECO_SLICE_VIEW_FILES = $(CECO_SLICE_VIEWS)/$(SLICE).lef $(foreach corner,$(SLICE_CORNERS),$(CECO_SLICE_VIEWS)/$(SLICE)_$(corner).lib) \
  $(CECO_SLICE_VIEWS)/$(SLICE).v $(CECO_SLICE_VIEWS)/$(SLICE).spef

$(CECO_SLICE_VIEWS)/$(SLICE).lef: $(CECO_SLICE)/final/$(SLICE).def $(addprefix $(SLICE_SCRIPTS)/,abstract_lef.tcl abstract_clearance.py)
	$(call tool_setting,PNR_ABSTRACT_ARGS)
	@mkdir -p $(@D)
	$(SLICE_ABSTRACT_ENV) RESULTS_DIR=$(CECO_SLICE)/results $(PNR_RUN) $(SLICE_SCRIPTS)/abstract_lef.tcl \
	  > $(CECO_SLICE)/abstract_lef.log 2>&1 || { tail -n 40 $(CECO_SLICE)/abstract_lef.log; exit 1; }
	$(GDS_RUN) $(SLICE_SCRIPTS)/abstract_clearance.py --lef $(CECO_SLICE)/results/7_abstract.lef --tech $(SLICE_TECH_LEF) \
	  --cover $(SLICE_ABSTRACT_COVER) --out $@ >> $(CECO_SLICE)/abstract_lef.log 2>&1 \
	  || { tail -n 20 $(CECO_SLICE)/abstract_lef.log; exit 1; }
	@tail -n 1 $(CECO_SLICE)/abstract_lef.log

$(CECO_SLICE_VIEWS)/$(SLICE).sdc: $(SLICE_ABSTRACT_SDC) $(ECO_SDC)
	@mkdir -p $(@D)
	cat $^ > $@

$(CECO_SLICE_VIEWS)/$(SLICE)_%.lib: $(CECO_SLICE)/final/$(SLICE).def $(CECO_SLICE_VIEWS)/$(SLICE).sdc $(SLICE_SCRIPTS)/abstract_lib.tcl
	$(SLICE_LAYOUT_ENV) RESULTS_DIR=$(CECO_SLICE)/results FINAL_DIR=$(CECO_SLICE)/final ABSTRACT_DIR=$(CECO_SLICE_VIEWS) \
	  CLOCK_PERIOD=$(ECO_PERIOD) LIB_FILES="$(call slice_libs,$*)" SDC_FILE=$(CECO_SLICE_VIEWS)/$(SLICE).sdc ABSTRACT_CORNER=$* \
	  $(PNR_RUN) $(SLICE_SCRIPTS)/abstract_lib.tcl > $(CECO_SLICE)/abstract_$*.log 2>&1 \
	  || { tail -n 40 $(CECO_SLICE)/abstract_$*.log; exit 1; }

$(CECO_SLICE_VIEWS)/$(SLICE).v $(CECO_SLICE_VIEWS)/$(SLICE).spef: $(CECO_SLICE_VIEWS)/%: $(CECO_SLICE)/final/$(SLICE).def
	@mkdir -p $(@D)
	cp $(CECO_SLICE)/final/$* $@

$(CECO_TOP)/final/merino_top.def: $(CECO_TOP)/round$(COMPACT_ECO_TOP_ROUNDS)/merino_top.odb
	@mkdir -p $(@D)
	cp $(addprefix $(CECO_TOP)/round$(COMPACT_ECO_TOP_ROUNDS)/merino_top,.odb .v .spef .def) $(@D)/

$(CECO_TOP)/final/merino_top.gds: $(CECO_TOP)/final/merino_top.def $(CECO_SLICE)/final/$(SLICE).gds \
  $(CECO_SLICE_VIEWS)/$(SLICE).lef $(TOP_SCRIPTS)/merge_gds.py
	$(GDS_RUN) $(TOP_SCRIPTS)/merge_gds.py --def $< --tech $(TOP_PLATFORM)/KLayout/asap7.lyt \
	  $(foreach lef,$(abspath $(TOP_TECH_LEF) $(TOP_CELL_LEFS) $(CECO_SLICE_VIEWS)/$(SLICE).lef),--lef $(lef)) \
	  $(foreach gds,$(TOP_CELL_GDS),--gds $(gds)) --block $(CECO_SLICE)/final/$(SLICE).gds \
	  --allow-empty 'fakeram.*' --out $@ > $(CECO_TOP)/gds.log 2>&1 || { tail -n 20 $(CECO_TOP)/gds.log; exit 1; }
	@tail -n 1 $(CECO_TOP)/gds.log

.PHONY: compact-eco-slice compact-eco-top
compact-eco-slice: $(CECO_SLICE)/final/$(SLICE).def $(CECO_SLICE)/final/$(SLICE).gds $(CECO_SLICE_VIEW_FILES)
compact-eco-top: compact-eco-slice compact-top $(CECO_TOP)/final/merino_top.def $(CECO_TOP)/final/merino_top.gds

# own checks of both compact revisions
# The compact has its own placement, so its chains are its own. The 1.0 GHz
# rounds keep every flop, so that revision shifts through the base's order.
CSLICE_CHAINS = $(CSLICE_FINAL)/$(SLICE).scan_chains.txt
COMPACT_CHECKS = $(CHECKS)/compact
COMPACT_SLICE_FINAL_base = $(CSLICE_FINAL)
COMPACT_SLICE_FINAL_eco = $(CECO_SLICE)/final
COMPACT_TOP_FINAL_base = $(CTOP)/final
COMPACT_TOP_FINAL_eco = $(CECO_TOP)/final
COMPACT_VIEWS_base = $(CSLICE_ABSTRACT)
COMPACT_VIEWS_eco = $(CECO_SLICE_VIEWS)
COMPACT_REVISIONS = base eco
# the checks build what they read, unless told to read it as it stands
COMPACT_CHECK_DEPS ?= compact-eco-top

define compact_checks
.PHONY: own-checks-compact-$(1) compact-flat-timing-$(1)
own-checks-compact-$(1): $(COMPACT_CHECK_DEPS)
	$$(MAKE) check-scan-slice SCAN_SLICE_NETLIST=$$(COMPACT_SLICE_FINAL_$(1))/$(SLICE).v SCAN_SLICE_CHAINS=$(CSLICE_CHAINS) \
	  SCAN_SLICE_OUT=$(COMPACT_CHECKS)/$(1)/scan_slice
	$$(MAKE) check-scan-top SCAN_TOP_NETLISTS="$$(COMPACT_TOP_FINAL_$(1))/merino_top.v $$(COMPACT_VIEWS_$(1))/$(SLICE).v" \
	  SCAN_SLICE_CHAINS=$(CSLICE_CHAINS) SCAN_TOP_CHAINS="$(CTOP)/final/merino_top.scan_chains.txt \
	  $$(foreach p,0 1 2 3 4 5 6 7,-offset $$$$((2 * $$(p))) -prefix u_slice$$(p). $(CSLICE_CHAINS))" \
	  SCAN_TOP_OUT=$(COMPACT_CHECKS)/$(1)/scan_top
	$$(MAKE) check-vt VT_SLICE_DEF=$$(COMPACT_SLICE_FINAL_$(1))/$(SLICE).def VT_TOP_DEF=$$(COMPACT_TOP_FINAL_$(1))/merino_top.def \
	  VT_TOP_LEFS="$$(VT_SLICE_LEFS) $$(COMPACT_VIEWS_$(1))/$(SLICE).lef" VT_LIMIT=$(REVISION_VT_LIMIT_$(1)) \
	  VT_OUT=$(COMPACT_CHECKS)/$(1)/vt
	$$(MAKE) compact-flat-timing-$(1)

compact-flat-timing-$(1): $(COMPACT_CHECK_DEPS)
	@mkdir -p $(COMPACT_CHECKS)/$(1)/flat
	SLOW_LIBS="$$(call flat_libs,SS)" FAST_LIBS="$$(call flat_libs,FF)" \
	    SLICE_NETLIST=$$(COMPACT_SLICE_FINAL_$(1))/$(SLICE).v SLICE_SPEF=$$(COMPACT_SLICE_FINAL_$(1))/$(SLICE).spef \
	    TOP_NETLIST=$$(COMPACT_TOP_FINAL_$(1))/merino_top.v TOP_SPEF=$$(COMPACT_TOP_FINAL_$(1))/merino_top.spef \
	    CLOCK_PERIOD=$(REVISION_PERIOD_$(1)) FUNC_SDC="$(REVISION_TOP_SDC_$(1))" REPORTS=$(COMPACT_CHECKS)/$(1)/flat \
	    $$(PNR_RUN) $$(TOP_SCRIPTS)/flat_timing.tcl > $(COMPACT_CHECKS)/$(1)/flat_timing.log 2>&1 \
	    || { tail -n 20 $(COMPACT_CHECKS)/$(1)/flat_timing.log; exit 1; }
	@cat $(COMPACT_CHECKS)/$(1)/flat/flat_summary.txt
endef
$(foreach revision,$(COMPACT_REVISIONS),$(eval $(call compact_checks,$(revision))))

.PHONY: own-checks-compact
own-checks-compact: $(foreach revision,$(COMPACT_REVISIONS),own-checks-compact-$(revision))
	$(MAKE) check-reset-x RESET_X_RTL="$(REASON_RESET_RTL)" RESET_X_OUT=$(COMPACT_CHECKS)/reset_x
	$(MAKE) compact-floorplan compact-floorplan-fault COMPACT_CHECK_DEPS=

# clock and budget reports of both compact revisions
REPORT_SLICE_FINAL_compact = $(COMPACT_SLICE_FINAL_base)
REPORT_SLICE_FINAL_compact-eco = $(COMPACT_SLICE_FINAL_eco)
REPORT_TOP_FINAL_compact = $(COMPACT_TOP_FINAL_base)
REPORT_TOP_FINAL_compact-eco = $(COMPACT_TOP_FINAL_eco)
REPORT_SLICE_VIEWS_compact = $(COMPACT_VIEWS_base)
REPORT_SLICE_VIEWS_compact-eco = $(COMPACT_VIEWS_eco)
REPORT_SDC_compact = $(REPORT_SDC_base)
REPORT_SDC_compact-eco = $(REPORT_SDC_eco)
REPORT_PERIOD_compact = $(REPORT_PERIOD_base)
REPORT_PERIOD_compact-eco = $(REPORT_PERIOD_eco)

.PHONY: compact-reports
compact-reports: $(COMPACT_CHECK_DEPS)
	$(MAKE) report-clock report-budget REPORT_REVISIONS="compact compact-eco" \
	  REPORT_INPUTS="$(CSLICE_FINAL_DEF) $(CTOP)/final/merino_top.def $(CECO_SLICE)/final/$(SLICE).def $(CECO_TOP)/final/merino_top.def"

# floorplan check of the compact layouts, with the compact's own rules
COMPACT_FLOORPLAN_CHECK = RULES=compact $(FLOORPLAN_CHECK)
CTOP_CHECK_LEFS = $(SLICE_CHECK_LEFS) $(CSLICE_ABSTRACT)/$(SLICE).lef
COMPACT_FAULTS = $(COMPACT_CHECKS)/faults

.PHONY: compact-floorplan compact-floorplan-fault
compact-floorplan: $(COMPACT_CHECK_DEPS)
	@mkdir -p $(COMPACT_CHECKS)
	LEVEL=slice DEF=$(CSLICE_PLACED_DIR)/3_place.def LEFS="$(SLICE_CHECK_LEFS)" $(COMPACT_FLOORPLAN_CHECK) \
	  > $(COMPACT_CHECKS)/floorplan_slice.log 2>&1 || { grep -v '^\[' $(COMPACT_CHECKS)/floorplan_slice.log; exit 1; }
	@grep -v '^\[' $(COMPACT_CHECKS)/floorplan_slice.log
	LEVEL=top DEF=$(CTOP)/place.def LEFS="$(CTOP_CHECK_LEFS)" $(COMPACT_FLOORPLAN_CHECK) \
	  > $(COMPACT_CHECKS)/floorplan_top.log 2>&1 || { grep -v '^\[' $(COMPACT_CHECKS)/floorplan_top.log; exit 1; }
	@grep -v '^\[' $(COMPACT_CHECKS)/floorplan_top.log

# The check must fail on a compact slice whose level 6 memory drops 2 um down its
# column, on one whose level 1 memory moves 0.6 um west under a strap pair, and on
# a compact top a row taller.
compact-floorplan-fault: $(COMPACT_CHECK_DEPS)
	@mkdir -p $(COMPACT_FAULTS)
	awk '/^ *- u_level6\.u_memory\.u_macro / { $$(NF - 3) = $$(NF - 3) - 2000 } { print }' \
	  $(CSLICE_PLACED_DIR)/3_place.def > $(COMPACT_FAULTS)/slice.def
	! cmp -s $(CSLICE_PLACED_DIR)/3_place.def $(COMPACT_FAULTS)/slice.def
	! LEVEL=slice DEF=$(COMPACT_FAULTS)/slice.def LEFS="$(SLICE_CHECK_LEFS)" $(COMPACT_FLOORPLAN_CHECK) \
	  > $(COMPACT_FAULTS)/slice.log 2>&1
	grep '^FAIL u_level6.u_memory.u_macro stands 2.096 um below' $(COMPACT_FAULTS)/slice.log
	awk '/^ *- u_level1\.u_memory\.u_macro / { $$(NF - 4) = $$(NF - 4) - 600 } { print }' \
	  $(CSLICE_PLACED_DIR)/3_place.def > $(COMPACT_FAULTS)/slice_strap.def
	! LEVEL=slice DEF=$(COMPACT_FAULTS)/slice_strap.def LEFS="$(SLICE_CHECK_LEFS)" $(COMPACT_FLOORPLAN_CHECK) \
	  > $(COMPACT_FAULTS)/slice_strap.log 2>&1
	grep '^FAIL M5 strap at [0-9.]* to [0-9.]* um within 0.15 um of the pin edge of u_level1.u_memory.u_macro' \
	  $(COMPACT_FAULTS)/slice_strap.log
	sed -E 's/^DIEAREA \( 0 0 \) \( ([0-9]+) ([0-9]+) \) ;/echo "DIEAREA ( 0 0 ) ( \1 $$((\2 + 5000)) ) ;"/e' \
	  $(CTOP)/place.def > $(COMPACT_FAULTS)/top.def
	! cmp -s $(CTOP)/place.def $(COMPACT_FAULTS)/top.def
	! LEVEL=top DEF=$(COMPACT_FAULTS)/top.def LEFS="$(CTOP_CHECK_LEFS)" $(COMPACT_FLOORPLAN_CHECK) \
	  > $(COMPACT_FAULTS)/top.log 2>&1
	grep '^FAIL die [0-9]* um2, 168,000 um2 at most' $(COMPACT_FAULTS)/top.log

# pictures: the placed compact slice of each floorplan attempt, and the routed compact top
# An attempt builds under its own folder, e.g. make compact-slice-place
# COMPACT_BUILD=build/compact-attempt1 COMPACT_FLOORPLAN=flow/compact/attempt1.tcl.
# Attempt 2 stopped in global placement, so its picture is of the floorplan,
# handed to the slice's picture script under the placed layout's name.
define compact_attempt_picture
doc/images/compact_attempt$(1).png: FORCE
	$$(MAKE) --no-print-directory $(BUILD)/compact-attempt$(1)/$(SLICE)/placed/$(2).def \
	  COMPACT_BUILD=$(BUILD)/compact-attempt$(1) COMPACT_FLOORPLAN=$(COMPACT_SCRIPTS)/attempt$(1).tcl
	@mkdir -p $(BUILD)/compact-attempt$(1)/picture
	cp $(BUILD)/compact-attempt$(1)/$(SLICE)/placed/$(2).def $(BUILD)/compact-attempt$(1)/picture/3_place.def
	$(SLICE_LAYOUT_ENV) RESULTS_DIR=$(BUILD)/compact-attempt$(1)/picture REPORTS_DIR=$(BUILD)/compact-attempt$(1)/picture \
	  $(VIEWER_RUN) $(SLICE_SCRIPTS)/picture.tcl > $(BUILD)/compact-attempt$(1)/picture/picture.log 2>&1 \
	  || { tail -n 20 $(BUILD)/compact-attempt$(1)/picture/picture.log; exit 1; }
	convert $(BUILD)/compact-attempt$(1)/picture/3_place.png -resize 300x -colors 32 $$@
endef
$(eval $(call compact_attempt_picture,1,3_place))
$(eval $(call compact_attempt_picture,2,2_floorplan))
$(eval $(call compact_attempt_picture,3,3_place))
$(eval $(call compact_attempt_picture,4,3_place))
$(eval $(call compact_attempt_picture,5,3_place))

# the floorplan database as DEF
$(CSLICE_PLACED_DIR)/2_floorplan.def: $(CSLICE_FLOORPLAN)
	echo 'read_db $(CSLICE_FLOORPLAN); write_def $@' > $(CSLICE_PLACED_DIR)/write_def.tcl
	$(PNR_RUN) $(CSLICE_PLACED_DIR)/write_def.tcl > $(CSLICE_PLACED_DIR)/write_def.log 2>&1

$(CSLICE_PLACED_DIR)/3_place.def: $(CSLICE_PLACED)

doc/images/compact_top_routed.png: compact-top
	$(CTOP_MAKE) $(CTOP)/final/merino_top.png
	convert $(CTOP)/final/merino_top.png -resize 480x -colors 32 $@

.PHONY: compact-pictures
compact-pictures: doc/images/compact_attempt1.png doc/images/compact_attempt2.png doc/images/compact_attempt3.png \
  doc/images/compact_attempt4.png doc/images/compact_attempt5.png \
  doc/images/compact_top_routed.png

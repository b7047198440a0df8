GRADE_BUILD = $(BUILD)/grade
GRADE_PERIOD = 870
GRADE_SCRIPT = eco/round.tcl
GRADE_SDC = eco/clock_uncertainty.sdc
GRADE_SLICE_ROUND_SDC = eco/half_cycle.sdc


# slice rounds
# Flops keep their cells, so that the clock tree drives the loads it was built for.
GRADE_SLICE = $(GRADE_BUILD)/$(SLICE)
GRADE_SLICE_ROUNDS ?= 2
# setup margin of each round in ps
GRADE_SLICE_MARGINS = 0 3 3
GRADE_SLICE_LAST = $(GRADE_SLICE)/round$(GRADE_SLICE_ROUNDS)
GRADE_SLICE_ENV = DESIGN_NAME=$(SLICE) PLATFORM_DIR=$(PLATFORM_DIR) SUMMARY=$(SLICE_SCRIPTS)/summary.tcl \
  SLOW_LIBS="$(call slice_libs,SS)" FAST_LIBS="$(call slice_libs,FF)" \
  SDC_FILES="$(SLICE_FUNC_SDC) $(GRADE_SDC) $(GRADE_SLICE_ROUND_SDC)" CLOCK_PERIOD=$(GRADE_PERIOD) ECO_DONT_USE="$(SLICE_LAYOUT_DONT_USE) SDF*" \
  TOP_LAYER=M5 HOLD_MARGIN=5 HOLD_REPAIR_ARGS="$(PNR_HOLD_REPAIR_ARGS)"

GRADE_SLICE_ROUND_INPUTS = $(GRADE_SCRIPT) $(SLICE_FUNC_SDC) $(GRADE_SDC) $(GRADE_SLICE_ROUND_SDC) $(SLICE_SCRIPTS)/summary.tcl
grade_slice_env = $(GRADE_SLICE_ENV) SETUP_MARGIN=$(word $(1),$(GRADE_SLICE_MARGINS))

$(GRADE_SLICE)/round1.stamp: FORCE | $(SLICE_FINAL_DEF)
	$(call round_stamp,$@,$(call grade_slice_env,1),$(SLICE_RESULTS)/6_final.odb $(GRADE_SLICE_ROUND_INPUTS))

$(GRADE_SLICE)/round1/$(SLICE).odb: $(GRADE_SLICE)/round1.stamp
	$(call eco_round,$(call grade_slice_env,1),$(SLICE_RESULTS)/6_final.odb,)

$(GRADE_SLICE)/round2.stamp: FORCE | $(GRADE_SLICE)/round1/$(SLICE).odb
	$(call round_stamp,$@,$(call grade_slice_env,2),$(addprefix $(GRADE_SLICE)/round1/,$(SLICE).odb changes.txt) \
	  $(GRADE_SLICE_ROUND_INPUTS))

$(GRADE_SLICE)/round2/$(SLICE).odb: $(GRADE_SLICE)/round2.stamp
	$(call eco_round,$(call grade_slice_env,2),$(GRADE_SLICE)/round1/$(SLICE).odb,$(GRADE_SLICE)/round1/changes.txt)

$(GRADE_SLICE)/round3.stamp: FORCE | $(GRADE_SLICE)/round2/$(SLICE).odb
	$(call round_stamp,$@,$(call grade_slice_env,3),$(addprefix $(GRADE_SLICE)/round2/,$(SLICE).odb changes.txt) \
	  $(GRADE_SLICE)/round1/changes.txt $(GRADE_SLICE_ROUND_INPUTS))

$(GRADE_SLICE)/round3/$(SLICE).odb: $(GRADE_SLICE)/round3.stamp
	$(call eco_round,$(call grade_slice_env,3),$(GRADE_SLICE)/round2/$(SLICE).odb,$(GRADE_SLICE)/round1/changes.txt $(GRADE_SLICE)/round2/changes.txt)

# final slice
# The last round's layout takes the base's folder names, so that the base's view
# scripts read it.
GRADE_SLICE_FINAL = $(GRADE_SLICE)/final
GRADE_SLICE_DEF = $(GRADE_SLICE_FINAL)/$(SLICE).def
GRADE_SLICE_GDS = $(GRADE_SLICE_FINAL)/$(SLICE).gds

$(GRADE_SLICE_DEF): $(GRADE_SLICE_LAST)/$(SLICE).odb
	@mkdir -p $(@D) $(GRADE_SLICE)/results
	cp $< $(GRADE_SLICE)/results/6_final.odb
	cp $(addprefix $(GRADE_SLICE_LAST)/$(SLICE),.v .spef .def) $(@D)/

$(GRADE_SLICE_GDS): $(GRADE_SLICE_DEF) $(SLICE_SCRIPTS)/merge_gds.py
	$(GDS_RUN) $(SLICE_SCRIPTS)/merge_gds.py --def $(GRADE_SLICE_DEF) --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  $(foreach lef,$(abspath $(SLICE_TECH_LEF) $(SLICE_CELL_LEFS) $(SLICE_SRAM_LEFS)),--lef $(lef)) \
	  $(foreach gds,$(SLICE_CELL_GDS),--gds $(gds)) --allow-empty 'fakeram.*' \
	  --out $@ > $(GRADE_SLICE)/gds.log 2>&1 || { tail -n 20 $(GRADE_SLICE)/gds.log; exit 1; }
	@tail -n 1 $(GRADE_SLICE)/gds.log

# slice views for the top, one session for each corner
GRADE_SLICE_VIEWS = $(GRADE_SLICE)/abstract
GRADE_SLICE_VIEW_FILES = $(GRADE_SLICE_VIEWS)/$(SLICE).lef $(foreach corner,$(SLICE_CORNERS),$(GRADE_SLICE_VIEWS)/$(SLICE)_$(corner).lib) \
  $(GRADE_SLICE_VIEWS)/$(SLICE).v $(GRADE_SLICE_VIEWS)/$(SLICE).spef
GRADE_SLICE_VIEW_ENV = $(SLICE_LAYOUT_ENV) RESULTS_DIR=$(GRADE_SLICE)/results FINAL_DIR=$(GRADE_SLICE_FINAL) \
  ABSTRACT_DIR=$(GRADE_SLICE_VIEWS) CLOCK_PERIOD=$(GRADE_PERIOD)

$(GRADE_SLICE_VIEWS)/$(SLICE).lef: $(GRADE_SLICE_DEF) $(addprefix $(SLICE_SCRIPTS)/,abstract_lef.tcl abstract_clearance.py)
	$(call tool_setting,PNR_ABSTRACT_ARGS)
	@mkdir -p $(@D)
	$(SLICE_ABSTRACT_ENV) RESULTS_DIR=$(GRADE_SLICE)/results $(PNR_RUN) $(SLICE_SCRIPTS)/abstract_lef.tcl \
	  > $(GRADE_SLICE)/abstract_lef.log 2>&1 || { tail -n 40 $(GRADE_SLICE)/abstract_lef.log; exit 1; }
	$(GDS_RUN) $(SLICE_SCRIPTS)/abstract_clearance.py --lef $(GRADE_SLICE)/results/7_abstract.lef --tech $(SLICE_TECH_LEF) \
	  --cover $(SLICE_ABSTRACT_COVER) --out $@ >> $(GRADE_SLICE)/abstract_lef.log 2>&1 || { tail -n 20 $(GRADE_SLICE)/abstract_lef.log; exit 1; }
	@tail -n 1 $(GRADE_SLICE)/abstract_lef.log

$(GRADE_SLICE_VIEWS)/$(SLICE).sdc: $(SLICE_ABSTRACT_SDC) $(GRADE_SDC)
	@mkdir -p $(@D)
	cat $^ > $@

$(GRADE_SLICE_VIEWS)/$(SLICE)_%.lib: $(GRADE_SLICE_DEF) $(GRADE_SLICE_VIEWS)/$(SLICE).sdc $(SLICE_SCRIPTS)/abstract_lib.tcl
	$(GRADE_SLICE_VIEW_ENV) LIB_FILES="$(call slice_libs,$*)" SDC_FILE=$(GRADE_SLICE_VIEWS)/$(SLICE).sdc ABSTRACT_CORNER=$* \
	  $(PNR_RUN) $(SLICE_SCRIPTS)/abstract_lib.tcl > $(GRADE_SLICE)/abstract_$*.log 2>&1 \
	  || { tail -n 40 $(GRADE_SLICE)/abstract_$*.log; exit 1; }

$(GRADE_SLICE_VIEWS)/$(SLICE).v $(GRADE_SLICE_VIEWS)/$(SLICE).spef: $(GRADE_SLICE_VIEWS)/%: $(GRADE_SLICE_DEF)
	@mkdir -p $(@D)
	cp $(GRADE_SLICE_FINAL)/$* $@

# top rounds, timed with the slice views of the ECO
GRADE_TOP = $(GRADE_BUILD)/merino_top
GRADE_TOP_ROUNDS ?= 2
# setup margin of each round in ps
GRADE_TOP_MARGINS = 0 5 5
GRADE_TOP_LAST = $(GRADE_TOP)/round$(GRADE_TOP_ROUNDS)
GRADE_TOP_SLICE_LIBS = $(foreach corner,SS FF,$(GRADE_SLICE_VIEWS)/$(SLICE)_$(corner).lib)
GRADE_TOP_ENV = DESIGN_NAME=merino_top PLATFORM_DIR=$(TOP_PLATFORM) SUMMARY=$(TOP_SUMMARY) \
  SLOW_LIBS="$(TOP_SLOW_LIBS) $(GRADE_SLICE_VIEWS)/$(SLICE)_SS.lib" \
  FAST_LIBS="$(TOP_FAST_LIBS) $(GRADE_SLICE_VIEWS)/$(SLICE)_FF.lib" \
  SDC_FILES="$(TOP_FUNC_SDC) $(GRADE_SDC)" CLOCK_PERIOD=$(GRADE_PERIOD) ECO_DONT_USE="$(TOP_LAYOUT_DONT_USE) SDF*" \
  TOP_LAYER=M7 HOLD_MARGIN=5 HOLD_REPAIR_ARGS="$(PNR_HOLD_REPAIR_ARGS)"

GRADE_TOP_ROUND_INPUTS = $(GRADE_SCRIPT) $(TOP_FUNC_SDC) $(GRADE_SDC) $(TOP_SUMMARY)
grade_top_env = $(GRADE_TOP_ENV) SETUP_MARGIN=$(word $(1),$(GRADE_TOP_MARGINS))

$(GRADE_TOP)/round1.stamp: FORCE | $(TOP_BUILD)/final.odb $(GRADE_TOP_SLICE_LIBS)
	$(call round_stamp,$@,$(call grade_top_env,1),$(TOP_BUILD)/final.odb $(GRADE_TOP_SLICE_LIBS) $(GRADE_TOP_ROUND_INPUTS))

$(GRADE_TOP)/round1/merino_top.odb: $(GRADE_TOP)/round1.stamp
	$(call eco_round,$(call grade_top_env,1),$(TOP_BUILD)/final.odb,)

$(GRADE_TOP)/round2.stamp: FORCE | $(GRADE_TOP)/round1/merino_top.odb
	$(call round_stamp,$@,$(call grade_top_env,2),$(addprefix $(GRADE_TOP)/round1/,merino_top.odb changes.txt) \
	  $(GRADE_TOP_ROUND_INPUTS))

$(GRADE_TOP)/round2/merino_top.odb: $(GRADE_TOP)/round2.stamp
	$(call eco_round,$(call grade_top_env,2),$(GRADE_TOP)/round1/merino_top.odb,$(GRADE_TOP)/round1/changes.txt)

$(GRADE_TOP)/round3.stamp: FORCE | $(GRADE_TOP)/round2/merino_top.odb
	$(call round_stamp,$@,$(call grade_top_env,3),$(addprefix $(GRADE_TOP)/round2/,merino_top.odb changes.txt) \
	  $(GRADE_TOP)/round1/changes.txt $(GRADE_TOP_ROUND_INPUTS))

$(GRADE_TOP)/round3/merino_top.odb: $(GRADE_TOP)/round3.stamp
	$(call eco_round,$(call grade_top_env,3),$(GRADE_TOP)/round2/merino_top.odb,$(GRADE_TOP)/round1/changes.txt $(GRADE_TOP)/round2/changes.txt)

# final top
GRADE_TOP_FINAL = $(GRADE_TOP)/final
GRADE_TOP_DEF = $(GRADE_TOP_FINAL)/merino_top.def
GRADE_TOP_GDS = $(GRADE_TOP_FINAL)/merino_top.gds

$(GRADE_TOP_DEF): $(GRADE_TOP_LAST)/merino_top.odb
	@mkdir -p $(@D)
	cp $(addprefix $(GRADE_TOP_LAST)/merino_top,.odb .v .spef .def) $(@D)/

$(GRADE_TOP_GDS): $(GRADE_TOP_DEF) $(GRADE_SLICE_GDS) $(GRADE_SLICE_VIEWS)/$(SLICE).lef $(TOP_SCRIPTS)/merge_gds.py
	$(GDS_RUN) $(TOP_SCRIPTS)/merge_gds.py --def $(GRADE_TOP_DEF) --tech $(TOP_PLATFORM)/KLayout/asap7.lyt \
	  $(foreach lef,$(abspath $(TOP_TECH_LEF) $(TOP_CELL_LEFS) $(GRADE_SLICE_VIEWS)/$(SLICE).lef),--lef $(lef)) \
	  $(foreach gds,$(TOP_CELL_GDS),--gds $(gds)) --block $(GRADE_SLICE_GDS) \
	  --allow-empty 'fakeram.*' --out $@ > $(GRADE_TOP)/gds.log 2>&1 || { tail -n 20 $(GRADE_TOP)/gds.log; exit 1; }
	@tail -n 1 $(GRADE_TOP)/gds.log

# flat timing of the revision
GRADE_REPORTS = $(GRADE_TOP)/reports
GRADE_VT_LIMIT = 28

grade-flat-timing: $(GRADE_TOP_DEF) $(GRADE_SLICE_DEF)
	@mkdir -p $(GRADE_REPORTS)
	SLOW_LIBS="$(call flat_libs,SS)" FAST_LIBS="$(call flat_libs,FF)" \
	    SLICE_NETLIST=$(GRADE_SLICE_FINAL)/$(SLICE).v SLICE_SPEF=$(GRADE_SLICE_FINAL)/$(SLICE).spef \
	    TOP_NETLIST=$(GRADE_TOP_FINAL)/merino_top.v TOP_SPEF=$(GRADE_TOP_FINAL)/merino_top.spef \
	    CLOCK_PERIOD=$(GRADE_PERIOD) FUNC_SDC="$(TOP_FUNC_SDC) $(GRADE_SDC)" REPORTS=$(GRADE_REPORTS) \
	    $(PNR_RUN) $(TOP_SCRIPTS)/flat_timing.tcl > $(GRADE_TOP)/flat_timing.log 2>&1 \
	    || { tail -n 20 $(GRADE_TOP)/flat_timing.log; exit 1; }
	@cat $(GRADE_REPORTS)/flat_summary.txt

# sign-off of the revision
signoff-grade-slice: grade-slice
	$(SIGNOFF) run signoff/merino_slice_grade.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_ARGS)

signoff-grade-top: signoff-grade-slice grade-top
	$(SIGNOFF) run signoff/merino_top_grade.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_ARGS)

.PHONY: grade-slice grade-top grade-flat-timing signoff-grade-slice signoff-grade-top grade-slice-round1 grade-slice-round2 \
  grade-slice-round3 grade-top-round1 grade-top-round2 grade-top-round3
grade-slice: $(GRADE_SLICE_DEF) $(GRADE_SLICE_GDS) $(GRADE_SLICE_VIEW_FILES)
grade-top: grade-slice $(GRADE_TOP_DEF) $(GRADE_TOP_GDS)
grade-slice-round1 grade-slice-round2 grade-slice-round3: grade-slice-round%: $(GRADE_SLICE)/round%/$(SLICE).odb
grade-top-round1 grade-top-round2 grade-top-round3: grade-top-round%: $(GRADE_TOP)/round%/merino_top.odb

# diagnosis: the release 1.0 layouts timed at the revision's period, before any round
GRADE_DIAGNOSIS = $(GRADE_BUILD)/diagnosis

.PHONY: grade-diagnosis
grade-diagnosis: $(SLICE_FINAL_DEF) $(TOP_FINAL_DEF) $(TOP_SLICE_LIB_SLOW) $(TOP_SLICE_LIB_FAST)
	@mkdir -p $(GRADE_DIAGNOSIS)/flat
	-$(SIGNOFF) run signoff/merino_slice_grade.toml --only timing -j $(SIGNOFF_THREADS) -D layout=$(SLICE_FINAL) \
	  --out $(GRADE_DIAGNOSIS)/slice > $(GRADE_DIAGNOSIS)/slice.log 2>&1
	-$(SIGNOFF) run signoff/merino_top_grade.toml --only timing -j $(SIGNOFF_THREADS) -D layout=$(TOP_FINAL) \
	  -D views=$(TOP_SLICE_VIEWS) --out $(GRADE_DIAGNOSIS)/top > $(GRADE_DIAGNOSIS)/top.log 2>&1
	-SLOW_LIBS="$(call flat_libs,SS)" FAST_LIBS="$(call flat_libs,FF)" \
	    SLICE_NETLIST=$(TOP_SLICE_FINAL_NETLIST) SLICE_SPEF=$(TOP_SLICE_FINAL_SPEF) \
	    TOP_NETLIST=$(TOP_FINAL)/merino_top.v TOP_SPEF=$(TOP_FINAL)/merino_top.spef \
	    CLOCK_PERIOD=$(GRADE_PERIOD) FUNC_SDC="$(TOP_FUNC_SDC) $(GRADE_SDC)" REPORTS=$(GRADE_DIAGNOSIS)/flat \
	    $(PNR_RUN) $(TOP_SCRIPTS)/flat_timing.tcl > $(GRADE_DIAGNOSIS)/flat.log 2>&1
	-$(MAKE) -k --no-print-directory report-budget REPORT_REVISIONS=grade REPORT_DIR=$(GRADE_DIAGNOSIS)/reports \
	  REPORT_INPUTS= REPORT_SLICE_FINAL_grade=$(SLICE_FINAL) REPORT_TOP_FINAL_grade=$(TOP_FINAL) \
	  REPORT_SLICE_VIEWS_grade=$(TOP_SLICE_VIEWS)
	@for level in slice top; do tail -n 2 $(GRADE_DIAGNOSIS)/$$level.log; done
	@cat $(GRADE_DIAGNOSIS)/flat/flat_summary.txt

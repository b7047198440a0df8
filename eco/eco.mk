ECO_BUILD = $(BUILD)/eco
ECO_PERIOD = 1000
ECO_SCRIPT = eco/round.tcl
ECO_SDC = eco/clock_uncertainty.sdc

# eco_round: environment, start database, changes of the earlier rounds
define eco_round
	@mkdir -p $(@D)
	$(1) ECO_IN=$(2) ECO_OUT=$(@D) ECO_EARLIER="$(3)" $(PNR_RUN) $(ECO_SCRIPT) > $(@D)/round.log 2>&1 \
	  || { tail -n 40 $(@D)/round.log; exit 1; }
	@tail -n 2 $(@D)/end.txt
endef

# slice rounds
# Flops keep their cells, so that the clock tree drives the loads it was built for.
ECO_SLICE = $(ECO_BUILD)/$(SLICE)
ECO_SLICE_ROUNDS ?= 1
ECO_SLICE_SETUP_MARGIN ?= 0
ECO_SLICE_LAST = $(ECO_SLICE)/round$(ECO_SLICE_ROUNDS)
ECO_SLICE_ENV = DESIGN_NAME=$(SLICE) PLATFORM_DIR=$(PLATFORM_DIR) SUMMARY=$(SLICE_SCRIPTS)/summary.tcl \
  SLOW_LIBS="$(call slice_libs,SS)" FAST_LIBS="$(call slice_libs,FF)" \
  SDC_FILES="$(SLICE_FUNC_SDC) $(ECO_SDC)" CLOCK_PERIOD=$(ECO_PERIOD) ECO_DONT_USE="$(SLICE_LAYOUT_DONT_USE) SDF*" \
  TOP_LAYER=M5 SETUP_MARGIN=$(ECO_SLICE_SETUP_MARGIN) HOLD_MARGIN=5 HOLD_REPAIR_ARGS="$(PNR_HOLD_REPAIR_ARGS)"

# round stamps: stamp, environment, inputs
# A round is redone when the content of its inputs or settings changes.
define round_stamp
	@mkdir -p $(dir $(1))
	@echo '$(2)' > $(1).settings
	$(call content_stamp,$(1),$(1).settings $(3))
endef

ECO_SLICE_ROUND_INPUTS = $(ECO_SCRIPT) $(SLICE_FUNC_SDC) $(ECO_SDC) $(SLICE_SCRIPTS)/summary.tcl

$(ECO_SLICE)/round1.stamp: FORCE | $(SLICE_FINAL_DEF)
	$(call round_stamp,$@,$(ECO_SLICE_ENV),$(SLICE_RESULTS)/6_final.odb $(ECO_SLICE_ROUND_INPUTS))

$(ECO_SLICE)/round1/$(SLICE).odb: $(ECO_SLICE)/round1.stamp
	$(call eco_round,$(ECO_SLICE_ENV),$(SLICE_RESULTS)/6_final.odb,)

$(ECO_SLICE)/round2.stamp: FORCE | $(ECO_SLICE)/round1/$(SLICE).odb
	$(call round_stamp,$@,$(ECO_SLICE_ENV),$(addprefix $(ECO_SLICE)/round1/,$(SLICE).odb changes.txt) $(ECO_SLICE_ROUND_INPUTS))

$(ECO_SLICE)/round2/$(SLICE).odb: $(ECO_SLICE)/round2.stamp
	$(call eco_round,$(ECO_SLICE_ENV),$(ECO_SLICE)/round1/$(SLICE).odb,$(ECO_SLICE)/round1/changes.txt)

$(ECO_SLICE)/round3.stamp: FORCE | $(ECO_SLICE)/round2/$(SLICE).odb
	$(call round_stamp,$@,$(ECO_SLICE_ENV),$(addprefix $(ECO_SLICE)/round2/,$(SLICE).odb changes.txt) \
	  $(ECO_SLICE)/round1/changes.txt $(ECO_SLICE_ROUND_INPUTS))

$(ECO_SLICE)/round3/$(SLICE).odb: $(ECO_SLICE)/round3.stamp
	$(call eco_round,$(ECO_SLICE_ENV),$(ECO_SLICE)/round2/$(SLICE).odb,$(ECO_SLICE)/round1/changes.txt $(ECO_SLICE)/round2/changes.txt)

# final slice
# The last round's layout takes the base's folder names, so that the base's view
# scripts read it.
ECO_SLICE_FINAL = $(ECO_SLICE)/final
ECO_SLICE_DEF = $(ECO_SLICE_FINAL)/$(SLICE).def
ECO_SLICE_GDS = $(ECO_SLICE_FINAL)/$(SLICE).gds

$(ECO_SLICE_DEF): $(ECO_SLICE_LAST)/$(SLICE).odb
	@mkdir -p $(@D) $(ECO_SLICE)/results
	cp $< $(ECO_SLICE)/results/6_final.odb
	cp $(addprefix $(ECO_SLICE_LAST)/$(SLICE),.v .spef .def) $(@D)/

$(ECO_SLICE_GDS): $(ECO_SLICE_DEF) $(SLICE_SCRIPTS)/merge_gds.py
	$(GDS_RUN) $(SLICE_SCRIPTS)/merge_gds.py --def $(ECO_SLICE_DEF) --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  $(foreach lef,$(abspath $(SLICE_TECH_LEF) $(SLICE_CELL_LEFS) $(SLICE_SRAM_LEFS)),--lef $(lef)) \
	  $(foreach gds,$(SLICE_CELL_GDS),--gds $(gds)) --allow-empty 'fakeram.*' \
	  --out $@ > $(ECO_SLICE)/gds.log 2>&1 || { tail -n 20 $(ECO_SLICE)/gds.log; exit 1; }
	@tail -n 1 $(ECO_SLICE)/gds.log

# slice views for the top, one session for each corner
ECO_SLICE_VIEWS = $(ECO_SLICE)/abstract
ECO_SLICE_VIEW_FILES = $(ECO_SLICE_VIEWS)/$(SLICE).lef $(foreach corner,$(SLICE_CORNERS),$(ECO_SLICE_VIEWS)/$(SLICE)_$(corner).lib) \
  $(ECO_SLICE_VIEWS)/$(SLICE).v $(ECO_SLICE_VIEWS)/$(SLICE).spef
ECO_SLICE_VIEW_ENV = $(SLICE_LAYOUT_ENV) RESULTS_DIR=$(ECO_SLICE)/results FINAL_DIR=$(ECO_SLICE_FINAL) \
  ABSTRACT_DIR=$(ECO_SLICE_VIEWS) CLOCK_PERIOD=$(ECO_PERIOD)

$(ECO_SLICE_VIEWS)/$(SLICE).lef: $(ECO_SLICE_DEF) $(addprefix $(SLICE_SCRIPTS)/,abstract_lef.tcl abstract_clearance.py)
	$(call tool_setting,PNR_ABSTRACT_ARGS)
	@mkdir -p $(@D)
	$(SLICE_ABSTRACT_ENV) RESULTS_DIR=$(ECO_SLICE)/results $(PNR_RUN) $(SLICE_SCRIPTS)/abstract_lef.tcl \
	  > $(ECO_SLICE)/abstract_lef.log 2>&1 || { tail -n 40 $(ECO_SLICE)/abstract_lef.log; exit 1; }
	$(GDS_RUN) $(SLICE_SCRIPTS)/abstract_clearance.py --lef $(ECO_SLICE)/results/7_abstract.lef --tech $(SLICE_TECH_LEF) \
	  --cover $(SLICE_ABSTRACT_COVER) --out $@ >> $(ECO_SLICE)/abstract_lef.log 2>&1 || { tail -n 20 $(ECO_SLICE)/abstract_lef.log; exit 1; }
	@tail -n 1 $(ECO_SLICE)/abstract_lef.log

$(ECO_SLICE_VIEWS)/$(SLICE).sdc: $(SLICE_ABSTRACT_SDC) $(ECO_SDC)
	@mkdir -p $(@D)
	cat $^ > $@

$(ECO_SLICE_VIEWS)/$(SLICE)_%.lib: $(ECO_SLICE_DEF) $(ECO_SLICE_VIEWS)/$(SLICE).sdc $(SLICE_SCRIPTS)/abstract_lib.tcl
	$(ECO_SLICE_VIEW_ENV) LIB_FILES="$(call slice_libs,$*)" SDC_FILE=$(ECO_SLICE_VIEWS)/$(SLICE).sdc ABSTRACT_CORNER=$* \
	  $(PNR_RUN) $(SLICE_SCRIPTS)/abstract_lib.tcl > $(ECO_SLICE)/abstract_$*.log 2>&1 \
	  || { tail -n 40 $(ECO_SLICE)/abstract_$*.log; exit 1; }

$(ECO_SLICE_VIEWS)/$(SLICE).v $(ECO_SLICE_VIEWS)/$(SLICE).spef: $(ECO_SLICE_VIEWS)/%: $(ECO_SLICE_DEF)
	@mkdir -p $(@D)
	cp $(ECO_SLICE_FINAL)/$* $@

# top rounds, timed with the slice views of the ECO
ECO_TOP = $(ECO_BUILD)/merino_top
ECO_TOP_ROUNDS ?= 1
ECO_TOP_SETUP_MARGIN ?= 0
ECO_TOP_LAST = $(ECO_TOP)/round$(ECO_TOP_ROUNDS)
ECO_TOP_SLICE_LIBS = $(foreach corner,SS FF,$(ECO_SLICE_VIEWS)/$(SLICE)_$(corner).lib)
ECO_TOP_ENV = DESIGN_NAME=merino_top PLATFORM_DIR=$(TOP_PLATFORM) SUMMARY=$(TOP_SUMMARY) \
  SLOW_LIBS="$(TOP_SLOW_LIBS) $(ECO_SLICE_VIEWS)/$(SLICE)_SS.lib" \
  FAST_LIBS="$(TOP_FAST_LIBS) $(ECO_SLICE_VIEWS)/$(SLICE)_FF.lib" \
  SDC_FILES="$(TOP_FUNC_SDC) $(ECO_SDC)" CLOCK_PERIOD=$(ECO_PERIOD) ECO_DONT_USE="$(TOP_LAYOUT_DONT_USE) SDF*" \
  TOP_LAYER=M7 SETUP_MARGIN=$(ECO_TOP_SETUP_MARGIN) HOLD_MARGIN=5 HOLD_REPAIR_ARGS="$(PNR_HOLD_REPAIR_ARGS)"

ECO_TOP_ROUND_INPUTS = $(ECO_SCRIPT) $(TOP_FUNC_SDC) $(ECO_SDC) $(TOP_SUMMARY)

$(ECO_TOP)/round1.stamp: FORCE | $(TOP_BUILD)/final.odb $(ECO_TOP_SLICE_LIBS)
	$(call round_stamp,$@,$(ECO_TOP_ENV),$(TOP_BUILD)/final.odb $(ECO_TOP_SLICE_LIBS) $(ECO_TOP_ROUND_INPUTS))

$(ECO_TOP)/round1/merino_top.odb: $(ECO_TOP)/round1.stamp
	$(call eco_round,$(ECO_TOP_ENV),$(TOP_BUILD)/final.odb,)

$(ECO_TOP)/round2.stamp: FORCE | $(ECO_TOP)/round1/merino_top.odb
	$(call round_stamp,$@,$(ECO_TOP_ENV),$(addprefix $(ECO_TOP)/round1/,merino_top.odb changes.txt) $(ECO_TOP_ROUND_INPUTS))

$(ECO_TOP)/round2/merino_top.odb: $(ECO_TOP)/round2.stamp
	$(call eco_round,$(ECO_TOP_ENV),$(ECO_TOP)/round1/merino_top.odb,$(ECO_TOP)/round1/changes.txt)

$(ECO_TOP)/round3.stamp: FORCE | $(ECO_TOP)/round2/merino_top.odb
	$(call round_stamp,$@,$(ECO_TOP_ENV),$(addprefix $(ECO_TOP)/round2/,merino_top.odb changes.txt) \
	  $(ECO_TOP)/round1/changes.txt $(ECO_TOP_ROUND_INPUTS))

$(ECO_TOP)/round3/merino_top.odb: $(ECO_TOP)/round3.stamp
	$(call eco_round,$(ECO_TOP_ENV),$(ECO_TOP)/round2/merino_top.odb,$(ECO_TOP)/round1/changes.txt $(ECO_TOP)/round2/changes.txt)

# final top
ECO_TOP_FINAL = $(ECO_TOP)/final
ECO_TOP_DEF = $(ECO_TOP_FINAL)/merino_top.def
ECO_TOP_GDS = $(ECO_TOP_FINAL)/merino_top.gds

$(ECO_TOP_DEF): $(ECO_TOP_LAST)/merino_top.odb
	@mkdir -p $(@D)
	cp $(addprefix $(ECO_TOP_LAST)/merino_top,.odb .v .spef .def) $(@D)/

$(ECO_TOP_GDS): $(ECO_TOP_DEF) $(ECO_SLICE_GDS) $(ECO_SLICE_VIEWS)/$(SLICE).lef $(TOP_SCRIPTS)/merge_gds.py
	$(GDS_RUN) $(TOP_SCRIPTS)/merge_gds.py --def $(ECO_TOP_DEF) --tech $(TOP_PLATFORM)/KLayout/asap7.lyt \
	  $(foreach lef,$(abspath $(TOP_TECH_LEF) $(TOP_CELL_LEFS) $(ECO_SLICE_VIEWS)/$(SLICE).lef),--lef $(lef)) \
	  $(foreach gds,$(TOP_CELL_GDS),--gds $(gds)) --block $(ECO_SLICE_GDS) \
	  --allow-empty 'fakeram.*' --out $@ > $(ECO_TOP)/gds.log 2>&1 || { tail -n 20 $(ECO_TOP)/gds.log; exit 1; }
	@tail -n 1 $(ECO_TOP)/gds.log

# flat timing of the revision
ECO_REPORTS = $(ECO_TOP)/reports
ECO_VT_LIMIT = 28

eco-flat-timing: $(ECO_TOP_DEF) $(ECO_SLICE_DEF)
	@mkdir -p $(ECO_REPORTS)
	SLOW_LIBS="$(call flat_libs,SS)" FAST_LIBS="$(call flat_libs,FF)" \
	    SLICE_NETLIST=$(ECO_SLICE_FINAL)/$(SLICE).v SLICE_SPEF=$(ECO_SLICE_FINAL)/$(SLICE).spef \
	    TOP_NETLIST=$(ECO_TOP_FINAL)/merino_top.v TOP_SPEF=$(ECO_TOP_FINAL)/merino_top.spef \
	    CLOCK_PERIOD=$(ECO_PERIOD) FUNC_SDC="$(TOP_FUNC_SDC) $(ECO_SDC)" REPORTS=$(ECO_REPORTS) \
	    $(PNR_RUN) $(TOP_SCRIPTS)/flat_timing.tcl > $(ECO_TOP)/flat_timing.log 2>&1 \
	    || { tail -n 20 $(ECO_TOP)/flat_timing.log; exit 1; }
	@cat $(ECO_REPORTS)/flat_summary.txt

# sign-off of the revision
signoff-eco-slice: eco-slice
	$(SIGNOFF) run signoff/merino_slice_eco.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_ARGS)

signoff-eco-top: signoff-eco-slice eco-top
	$(SIGNOFF) run signoff/merino_top_eco.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_ARGS)

.PHONY: eco-slice eco-top eco-flat-timing signoff-eco-slice signoff-eco-top eco-slice-round1 eco-slice-round2 \
  eco-slice-round3 eco-top-round1 eco-top-round2 eco-top-round3
eco-slice: $(ECO_SLICE_DEF) $(ECO_SLICE_GDS) $(ECO_SLICE_VIEW_FILES)
eco-top: eco-slice $(ECO_TOP_DEF) $(ECO_TOP_GDS)
eco-slice-round1 eco-slice-round2 eco-slice-round3: eco-slice-round%: $(ECO_SLICE)/round%/$(SLICE).odb
eco-top-round1 eco-top-round2 eco-top-round3: eco-top-round%: $(ECO_TOP)/round%/merino_top.odb

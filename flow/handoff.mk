# hand-off views of both levels and both revisions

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
.PHONY: eco-top-views
eco-top-views: $(ECO_TOP_VIEW_FILES)

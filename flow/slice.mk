SLICE = merino_slice
SLICE_BUILD = $(BUILD)/$(SLICE)
SLICE_RESULTS = $(SLICE_BUILD)/results
SLICE_REPORTS = $(SLICE_BUILD)/reports
SLICE_LOGS = $(SLICE_BUILD)/logs
SLICE_STAMPS = $(SLICE_BUILD)/stamps
SLICE_ABSTRACT = $(SLICE_BUILD)/abstract
SLICE_CI = $(SLICE_BUILD)/ci

SLICE_RTL = $(sort $(wildcard rtl/*.v))
SLICE_FUNC_SDC = constraints/$(SLICE)_func.sdc
SLICE_SHIFT_SDC = constraints/$(SLICE)_shift.sdc
SLICE_SCRIPTS = flow/slice

# kit views
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
ASAP7_LIB = $(PLATFORM_DIR)/lib/NLDM
ASAP7_LEF = $(PLATFORM_DIR)/lef

# low threshold first, since the first named gives the flops
SLICE_VTS = L R SL
slice_cell_libs = $(foreach vt,$(SLICE_VTS),\
  $(ASAP7_LIB)/asap7sc7p5t_AO_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(ASAP7_LIB)/asap7sc7p5t_INVBUF_$(vt)VT_$(1)_nldm_220122.lib.gz \
  $(ASAP7_LIB)/asap7sc7p5t_OA_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(ASAP7_LIB)/asap7sc7p5t_SEQ_$(vt)VT_$(1)_nldm_220123.lib \
  $(ASAP7_LIB)/asap7sc7p5t_SIMPLE_$(vt)VT_$(1)_nldm_211120.lib.gz)

SLICE_SRAMS = fakeram_256x64 fakeram_256x128 fakeram7_128x64 fakeram7_64x21
SLICE_SRAM_LIBS = $(foreach sram,$(SLICE_SRAMS),$(ASAP7_LIB)/$(sram).lib)
SLICE_SRAM_LEFS = $(foreach sram,$(SLICE_SRAMS),$(ASAP7_LEF)/$(sram).lef)
SLICE_TECH_LEF = $(ASAP7_LEF)/asap7_tech_1x_201209.lef
SLICE_CELL_LEFS = $(foreach vt,$(SLICE_VTS),$(ASAP7_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

# the sram views are typical only and serve every corner
slice_libs = $(call slice_cell_libs,$(1)) $(SLICE_SRAM_LIBS)

# cells that are never used
# The hard-to-reach small cells stay out as in the kit's flow. Flops without a scan
# twin (DFFHQx4, DFFLQx4, the asynchronous DFFASRHQN) and latches stay out so that
# every flop can be swapped, and flops of other thresholds so that all are LVT.
SLICE_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFASRHQN* DHLx* DLLx* \
  SDF* *DFF*_ASAP7_75t_R *DFF*_ASAP7_75t_SL
SLICE_LAYOUT_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* DFF* DHLx* DLLx* ICG* \
  SDF*_ASAP7_75t_R SDF*_ASAP7_75t_SL

# synthesis
SLICE_NETLIST = $(SLICE_BUILD)/synth/$(SLICE).v
SLICE_SYNTH_ENV = SYNTH_TOP=$(SLICE) SYNTH_NETLIST=$(SLICE_NETLIST) \
  SYNTH_REPORTS=$(SLICE_BUILD)/synth SYNTH_SOURCES="$(SLICE_RTL)" \
  SYNTH_LIBS="$(call slice_libs,SS)" SYNTH_LEFS="$(SLICE_TECH_LEF) $(SLICE_CELL_LEFS) $(SLICE_SRAM_LEFS)" \
  SYNTH_DONT_USE="$(SLICE_DONT_USE)" SYNTH_SDC=$(SLICE_FUNC_SDC) SYNTH_SDC_DIR=/opt/signoff

$(SLICE_STAMPS)/synth: FORCE
	@mkdir -p $(@D)
	@echo '$(SLICE_SYNTH_ENV) $(SYNTH_RUN)' > $@.settings
	$(call content_stamp,$@,$@.settings $(SLICE_RTL) $(SYNTH_SCRIPT) $(SLICE_FUNC_SDC))

$(SLICE_NETLIST): $(SLICE_STAMPS)/synth
	@mkdir -p $(@D) $(SLICE_LOGS)
	$(SLICE_SYNTH_ENV) $(SYNTH_RUN) > $(SLICE_LOGS)/1_synth.log 2>&1 \
	  || { tail -n 40 $(SLICE_LOGS)/1_synth.log; exit 1; }
	@grep -h -A3 "^cells" $(SLICE_BUILD)/synth/results.txt

# layout stages
SLICE_LAYOUT_ENV = DESIGN_NAME=$(SLICE) PLATFORM_DIR=$(PLATFORM_DIR) \
  TECH_LEF=$(SLICE_TECH_LEF) SC_LEF="$(SLICE_CELL_LEFS)" ADDITIONAL_LEFS="$(SLICE_SRAM_LEFS)" \
  LIB_FILES="$(call slice_libs,SS)" DONT_USE_CELLS="$(SLICE_LAYOUT_DONT_USE)" \
  SYNTH_NETLIST=$(SLICE_NETLIST) SDC_FILE=$(SLICE_FUNC_SDC) RESULTS_DIR=$(SLICE_RESULTS) \
  REPORTS_DIR=$(SLICE_REPORTS)

# stages from the clock tree on time both corners, so that hold is repaired at the fast one
SLICE_CORNER_ENV = $(SLICE_LAYOUT_ENV) FAST_LIB_FILES="$(call slice_libs,FF)"

# stage_stamp: stamp, inputs, environment if not the placement's
define slice_stage_stamp
	@mkdir -p $(@D)
	@echo '$(or $(3),$(SLICE_LAYOUT_ENV)) $(PNR_RUN)' > $(1).settings
	$(call content_stamp,$(1),$(1).settings $(2))
endef

# stage_run: script, log name, environment if not the placement's
define slice_stage_run
	@mkdir -p $(SLICE_RESULTS) $(SLICE_REPORTS) $(SLICE_LOGS)
	$(or $(3),$(SLICE_LAYOUT_ENV)) $(PNR_RUN) $(1) > $(SLICE_LOGS)/$(2).log 2>&1 \
	  || { tail -n 40 $(SLICE_LOGS)/$(2).log; exit 1; }
endef

# floorplan, pins, grid and scan flops
SLICE_FLOORPLAN = $(SLICE_RESULTS)/2_floorplan.odb
SLICE_FLOORPLAN_SCRIPTS = $(addprefix $(SLICE_SCRIPTS)/,floorplan.tcl pins.tcl pdn.tcl scan_swap.tcl)

$(SLICE_STAMPS)/floorplan: FORCE | $(SLICE_NETLIST)
	$(call slice_stage_stamp,$@,$(SLICE_NETLIST) $(SLICE_FLOORPLAN_SCRIPTS) $(SLICE_FUNC_SDC))

$(SLICE_FLOORPLAN): $(SLICE_STAMPS)/floorplan
	$(call slice_stage_run,$(SLICE_SCRIPTS)/floorplan.tcl,2_floorplan)
	@cat $(SLICE_REPORTS)/2_floorplan.txt

# placement
SLICE_PLACED = $(SLICE_RESULTS)/3_place.odb

# the options of electrical repair come from the tool layer
SLICE_PLACE_ENV = $(SLICE_LAYOUT_ENV) REPAIR_ARGS="$(PNR_REPAIR_ARGS)"

$(SLICE_STAMPS)/place: FORCE | $(SLICE_FLOORPLAN)
	$(call tool_setting,PNR_REPAIR_ARGS)
	$(call slice_stage_stamp,$@,$(SLICE_FLOORPLAN) $(addprefix $(SLICE_SCRIPTS)/,place.tcl global_place.tcl scan_stitch.tcl) $(SLICE_FUNC_SDC),$(SLICE_PLACE_ENV))

$(SLICE_PLACED): $(SLICE_STAMPS)/place
	$(call slice_stage_run,$(SLICE_SCRIPTS)/place.tcl,3_place,$(SLICE_PLACE_ENV))
	@cat $(SLICE_REPORTS)/3_place.txt

# clock tree
SLICE_CTS = $(SLICE_RESULTS)/4_cts.odb

$(SLICE_STAMPS)/cts: FORCE | $(SLICE_PLACED)
	$(call slice_stage_stamp,$@,$(SLICE_PLACED) $(addprefix $(SLICE_SCRIPTS)/,cts.tcl summary.tcl) $(SLICE_FUNC_SDC),$(SLICE_CORNER_ENV))

$(SLICE_CTS): $(SLICE_STAMPS)/cts
	$(call slice_stage_run,$(SLICE_SCRIPTS)/cts.tcl,4_cts,$(SLICE_CORNER_ENV))
	@cat $(SLICE_REPORTS)/4_cts.txt

# routing
SLICE_ROUTED = $(SLICE_RESULTS)/5_route.odb

$(SLICE_STAMPS)/route: FORCE | $(SLICE_CTS)
	$(call slice_stage_stamp,$@,$(SLICE_CTS) $(addprefix $(SLICE_SCRIPTS)/,route.tcl summary.tcl) $(SLICE_FUNC_SDC),$(SLICE_CORNER_ENV))

$(SLICE_ROUTED): $(SLICE_STAMPS)/route
	$(call slice_stage_run,$(SLICE_SCRIPTS)/route.tcl,5_route,$(SLICE_CORNER_ENV))
	@cat $(SLICE_REPORTS)/5_route.txt

# fill, final layout and netlist
SLICE_FINAL = $(SLICE_BUILD)/final
SLICE_FINAL_DEF = $(SLICE_FINAL)/$(SLICE).def
SLICE_FINAL_GDS = $(SLICE_FINAL)/$(SLICE).gds
SLICE_FINAL_ENV = $(SLICE_CORNER_ENV) FINAL_DIR=$(SLICE_FINAL)

$(SLICE_STAMPS)/final: FORCE | $(SLICE_ROUTED)
	$(call slice_stage_stamp,$@,$(SLICE_ROUTED) $(addprefix $(SLICE_SCRIPTS)/,final.tcl summary.tcl) $(SLICE_FUNC_SDC),$(SLICE_FINAL_ENV))

$(SLICE_FINAL_DEF): $(SLICE_STAMPS)/final
	$(call slice_stage_run,$(SLICE_SCRIPTS)/final.tcl,6_final,$(SLICE_FINAL_ENV))
	@cat $(SLICE_REPORTS)/6_final.txt

# the srams come without a layout, so they stay empty cells in the GDS
# The DEF reader needs every cell's LEF for its size, or flipped rows land one row off.
SLICE_CELL_GDS = $(foreach vt,$(SLICE_VTS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(SLICE_FINAL_GDS): $(SLICE_FINAL_DEF) $(SLICE_SCRIPTS)/merge_gds.py
	$(GDS_RUN) $(SLICE_SCRIPTS)/merge_gds.py --def $(SLICE_FINAL_DEF) --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  $(foreach lef,$(abspath $(SLICE_TECH_LEF) $(SLICE_CELL_LEFS) $(SLICE_SRAM_LEFS)),--lef $(lef)) \
	  $(foreach gds,$(SLICE_CELL_GDS),--gds $(gds)) --allow-empty 'fakeram.*' \
	  --out $@ > $(SLICE_LOGS)/6_gds.log 2>&1 || { tail -n 20 $(SLICE_LOGS)/6_gds.log; exit 1; }
	@tail -n 1 $(SLICE_LOGS)/6_gds.log

# views for the top level, from the final layout, one session for each corner
SLICE_CORNERS = SS TT FF
SLICE_ABSTRACT_SDC = $(SLICE_ABSTRACT)/$(SLICE).sdc
SLICE_ABSTRACT_FILES = $(SLICE_ABSTRACT)/$(SLICE).lef $(foreach corner,$(SLICE_CORNERS),$(SLICE_ABSTRACT)/$(SLICE)_$(corner).lib) \
  $(SLICE_ABSTRACT)/$(SLICE).v $(SLICE_ABSTRACT)/$(SLICE).spef

# the top's own driver stands at each input, so the views are timed without the slice's
$(SLICE_ABSTRACT_SDC): $(SLICE_FUNC_SDC)
	@mkdir -p $(@D)
	grep -v set_driving_cell $< > $@

# the router's abstract options come from the tool layer
# the slice's own layers are closed in its LEF but round the pins
SLICE_ABSTRACT_COVER = M1 M2 M3 M4 M5
SLICE_ABSTRACT_ENV = $(SLICE_LAYOUT_ENV) ABSTRACT_ARGS="$(PNR_ABSTRACT_ARGS)" ABSTRACT_COVER="$(SLICE_ABSTRACT_COVER)"

$(SLICE_STAMPS)/abstract: FORCE | $(SLICE_FINAL_DEF) $(SLICE_ABSTRACT_SDC)
	$(call slice_stage_stamp,$@,$(SLICE_RESULTS)/6_final.odb $(SLICE_FINAL)/$(SLICE).spef $(SLICE_ABSTRACT_SDC) \
	  $(SLICE_TECH_LEF) $(addprefix $(SLICE_SCRIPTS)/,abstract_lef.tcl abstract_clearance.py abstract_lib.tcl),$(SLICE_ABSTRACT_ENV))

# The abstract keeps each pin under the obstruction of its own wire, which the top
# would have to cross, so the obstruction is cleared round the pins after.
$(SLICE_ABSTRACT)/$(SLICE).lef: $(SLICE_STAMPS)/abstract
	$(call tool_setting,PNR_ABSTRACT_ARGS)
	@mkdir -p $(@D)
	$(SLICE_ABSTRACT_ENV) $(PNR_RUN) $(SLICE_SCRIPTS)/abstract_lef.tcl \
	  > $(SLICE_LOGS)/7_abstract_lef.log 2>&1 || { tail -n 40 $(SLICE_LOGS)/7_abstract_lef.log; exit 1; }
	$(GDS_RUN) $(SLICE_SCRIPTS)/abstract_clearance.py --lef $(SLICE_RESULTS)/7_abstract.lef --tech $(SLICE_TECH_LEF) \
	  --cover $(SLICE_ABSTRACT_COVER) --out $@ >> $(SLICE_LOGS)/7_abstract_lef.log 2>&1 || { tail -n 20 $(SLICE_LOGS)/7_abstract_lef.log; exit 1; }
	@tail -n 1 $(SLICE_LOGS)/7_abstract_lef.log

$(SLICE_ABSTRACT)/$(SLICE)_%.lib: $(SLICE_STAMPS)/abstract
	$(SLICE_LAYOUT_ENV) LIB_FILES="$(call slice_libs,$*)" SDC_FILE=$(SLICE_ABSTRACT_SDC) FINAL_DIR=$(SLICE_FINAL) \
	  ABSTRACT_DIR=$(SLICE_ABSTRACT) ABSTRACT_CORNER=$* $(PNR_RUN) $(SLICE_SCRIPTS)/abstract_lib.tcl \
	  > $(SLICE_LOGS)/7_abstract_$*.log 2>&1 || { tail -n 40 $(SLICE_LOGS)/7_abstract_$*.log; exit 1; }

$(SLICE_ABSTRACT)/$(SLICE).v $(SLICE_ABSTRACT)/$(SLICE).spef: $(SLICE_ABSTRACT)/%: $(SLICE_STAMPS)/abstract
	cp $(SLICE_FINAL)/$* $@

# picture of the placed slice
SLICE_PICTURE = $(SLICE_REPORTS)/3_place.png

$(SLICE_PICTURE): $(SLICE_PLACED)
	$(SLICE_LAYOUT_ENV) $(VIEWER_RUN) $(SLICE_SCRIPTS)/picture.tcl > $(SLICE_LOGS)/3_place_picture.log 2>&1 \
	  || { tail -n 20 $(SLICE_LOGS)/3_place_picture.log; exit 1; }

# the integration run: floorplan and global placement, which stop at the first check that fails
SLICE_CI_ENV = $(SLICE_LAYOUT_ENV) RESULTS_DIR=$(SLICE_CI) REPORTS_DIR=$(SLICE_CI) \
  PNR_CHECK_HOOK=$(PNR_CHECK_HOOK)

.PHONY: slice-synth slice-floorplan slice-place slice-cts slice-route slice-final slice-views \
  slice-abstract slice-picture slice-ci-place
slice-synth: $(SLICE_NETLIST)
slice-floorplan: $(SLICE_FLOORPLAN)
slice-place: $(SLICE_PLACED)
slice-cts: $(SLICE_CTS)
slice-route: $(SLICE_ROUTED)
slice-final: $(SLICE_FINAL_DEF) $(SLICE_FINAL_GDS)
slice-views: $(SLICE_ABSTRACT_FILES) $(SLICE_ABSTRACT_SDC)
slice-abstract: slice-views
slice-picture: $(SLICE_PICTURE)

slice-ci-place: $(SLICE_FLOORPLAN)
	@mkdir -p $(SLICE_CI)
	cp $(SLICE_FLOORPLAN) $(SLICE_CI)/2_floorplan.odb
	$(SLICE_CI_ENV) $(PNR_CHECK_RUN) $(SLICE_SCRIPTS)/ci_place.tcl > $(SLICE_CI)/ci_place.log 2>&1 \
	  || { tail -n 40 $(SLICE_CI)/ci_place.log; exit 1; }
	$(SLICE_CI_ENV) SDC_FILE=$(SLICE_SHIFT_SDC) $(PNR_CHECK_RUN) $(SLICE_SCRIPTS)/ci_modes.tcl > $(SLICE_CI)/ci_shift.log 2>&1 \
	  || { tail -n 40 $(SLICE_CI)/ci_shift.log; exit 1; }
	@tail -n 12 $(SLICE_CI)/ci_place.log

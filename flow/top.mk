TOP_BUILD = $(BUILD)/merino_top
TOP_REPORTS = $(TOP_BUILD)/reports
TOP_NETLIST = $(TOP_BUILD)/synth/merino_top.v
TOP_PLATFORM = $(FLOW_HOME)/platforms/asap7
TOP_SLICE_VIEWS ?= $(BUILD)/merino_slice/abstract

# libraries
# low threshold first, as in the slice
TOP_VTS = LVT RVT
TOP_LIB_DIR = $(TOP_PLATFORM)/lib/NLDM
top_libs = $(foreach vt,$(TOP_VTS), \
    $(TOP_LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
    $(TOP_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
    $(TOP_LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
    $(TOP_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
    $(TOP_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz)
TOP_SLOW_LIBS = $(strip $(call top_libs,SS))
TOP_FAST_LIBS = $(strip $(call top_libs,FF))
TOP_TECH_LEF = $(TOP_PLATFORM)/lef/asap7_tech_1x_201209.lef
TOP_CELL_LEFS = $(foreach vt,L R,$(TOP_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
TOP_SLICE_LEF = $(TOP_SLICE_VIEWS)/merino_slice.lef
TOP_SLICE_LIB_SLOW = $(TOP_SLICE_VIEWS)/merino_slice_SS.lib
TOP_SLICE_LIB_FAST = $(TOP_SLICE_VIEWS)/merino_slice_FF.lib

# cells that are never used
# As in the slice, the smallest sizes stay out, and so do latches, flops
# without a scan twin and flops other than LVT, so that every flop can take
# its scan twin. Clock gates come only from their wrapper.
TOP_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFASRHQN* DHLx* DLLx* \
    SDF* ICG* *DFF*_ASAP7_75t_R

# Layout swaps every flop for its scan twin, so it takes the LVT scan flops and
# no plain ones.
TOP_LAYOUT_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* DFF* DHLx* DLLx* ICG* SDF*_ASAP7_75t_R

# sources and constraints
TOP_RTL = rtl/merino_top.v rtl/merino_parser.v rtl/merino_write_sched.v rtl/merino_reset_sync.v rtl/merino_clock_gate.v
TOP_FUNC_SDC = constraints/merino_top_func.sdc
TOP_SHIFT_SDC = constraints/merino_top_shift.sdc
TOP_SCRIPTS = flow/top

# synthesis
$(TOP_BUILD)/synth.stamp: $(TOP_SLICE_LEF) $(TOP_SLICE_LIB_SLOW) FORCE
	@mkdir -p $(@D)
	@echo '$(TOP_SLOW_LIBS) $(TOP_DONT_USE) $(SYNTH_RUN)' > $@.settings
	$(call content_stamp,$@,$@.settings $(TOP_RTL) $(TOP_FUNC_SDC) $(SYNTH_SCRIPT) $(TOP_SLICE_LEF) $(TOP_SLICE_LIB_SLOW))

$(TOP_NETLIST): $(TOP_BUILD)/synth.stamp
	@mkdir -p $(@D) $(TOP_REPORTS)/synth
	SYNTH_TOP=merino_top \
	SYNTH_NETLIST=$@ \
	SYNTH_REPORTS=$(TOP_REPORTS)/synth \
	SYNTH_DONT_USE="$(TOP_DONT_USE)" \
	SYNTH_LIBS="$(TOP_SLOW_LIBS) $(TOP_SLICE_LIB_SLOW)" \
	SYNTH_LEFS="$(TOP_TECH_LEF) $(TOP_CELL_LEFS) $(TOP_SLICE_LEF)" \
	SYNTH_SOURCES="$(TOP_RTL)" \
	SYNTH_SDC_DIR=/opt/signoff \
	SYNTH_SDC=$(TOP_FUNC_SDC) \
	$(SYNTH_RUN) > $(TOP_BUILD)/synth.log 2>&1 \
	    || { tail -n 40 $(TOP_BUILD)/synth.log; exit 1; }
	@grep -h -A3 "^cells" $(TOP_REPORTS)/synth/results.txt

# layout stages
# The flops are swapped by the slice's own script, which serves any block.
TOP_SCAN_SWAP = $(SLICE_SCRIPTS)/scan_swap.tcl
TOP_LAYOUT_ENV = PLATFORM_DIR=$(TOP_PLATFORM) \
    TECH_LEF="$(TOP_TECH_LEF)" \
    CELL_LEFS="$(TOP_CELL_LEFS)" \
    SLOW_LIBS="$(TOP_SLOW_LIBS)" \
    SLICE_LEF=$(TOP_SLICE_LEF) \
    SLICE_LIB_SLOW=$(TOP_SLICE_LIB_SLOW) \
    FUNC_SDC=$(TOP_FUNC_SDC) \
    DONT_USE="$(TOP_LAYOUT_DONT_USE)" \
    FLOW_TOP=$(TOP_SCRIPTS) \
    SCAN_SWAP=$(TOP_SCAN_SWAP) \
    SCAN_ORDER=$(TOP_BUILD)/scan_chains.txt \
    REPORTS=$(TOP_REPORTS)

# top_stage: stage name, input
define top_stage
	@mkdir -p $(TOP_REPORTS)
	$(TOP_LAYOUT_ENV) REPAIR_ARGS="$(PNR_REPAIR_ARGS)" IN=$(2) OUT=$@ $(PNR_RUN) $(TOP_SCRIPTS)/$(1).tcl > $(TOP_BUILD)/$(1).log 2>&1 \
	    || { tail -n 40 $(TOP_BUILD)/$(1).log; exit 1; }
endef

# floorplan, pins and grid
$(TOP_BUILD)/floorplan.stamp: $(TOP_BUILD)/synth.stamp FORCE
	@echo '$(TOP_LAYOUT_ENV) $(PNR_RUN)' > $@.settings
	$(call content_stamp,$@,$< $@.settings $(TOP_SCRIPTS)/floorplan.tcl $(TOP_SCRIPTS)/libraries.tcl $(TOP_SCAN_SWAP))

$(TOP_BUILD)/floorplan.odb: $(TOP_BUILD)/floorplan.stamp | $(TOP_NETLIST)
	$(call top_stage,floorplan,$(TOP_NETLIST))
	@cat $(TOP_REPORTS)/floorplan.txt

$(TOP_BUILD)/pins.stamp: $(TOP_BUILD)/floorplan.stamp FORCE
	$(call content_stamp,$@,$< $(TOP_SCRIPTS)/pins.tcl)

$(TOP_BUILD)/pins.odb: $(TOP_BUILD)/pins.stamp | $(TOP_BUILD)/floorplan.odb
	$(call top_stage,pins,$(TOP_BUILD)/floorplan.odb)

$(TOP_BUILD)/pdn.stamp: $(TOP_BUILD)/pins.stamp FORCE
	$(call content_stamp,$@,$< $(TOP_SCRIPTS)/pdn.tcl)

$(TOP_BUILD)/pdn.odb: $(TOP_BUILD)/pdn.stamp | $(TOP_BUILD)/pins.odb
	$(call top_stage,pdn,$(TOP_BUILD)/pins.odb)

# placement
$(TOP_BUILD)/place.stamp: $(TOP_BUILD)/pdn.stamp FORCE
	$(call tool_setting,PNR_REPAIR_ARGS)
	@echo '$(TOP_LAYOUT_ENV) REPAIR_ARGS="$(PNR_REPAIR_ARGS)" $(PNR_RUN)' > $@.settings
	$(call content_stamp,$@,$< $@.settings $(TOP_SCRIPTS)/place.tcl $(TOP_SCRIPTS)/scan_stitch.tcl $(TOP_SCRIPTS)/libraries.tcl)

$(TOP_BUILD)/place.odb: $(TOP_BUILD)/place.stamp | $(TOP_BUILD)/pdn.odb
	$(call top_stage,place,$(TOP_BUILD)/pdn.odb)
	@cat $(TOP_REPORTS)/place_summary.txt

# Stages from the clock tree on time both corners, so that hold is repaired at
# the fast one. Their summary is the slice's own, and the bound on the tree's
# skew comes from the tool layer.
TOP_SUMMARY = $(SLICE_SCRIPTS)/summary.tcl
TOP_CORNER_ENV = $(TOP_LAYOUT_ENV) FAST_LIBS="$(TOP_FAST_LIBS)" SLICE_LIB_FAST=$(TOP_SLICE_LIB_FAST) \
    SUMMARY=$(TOP_SUMMARY) CTS_ARGS="$(PNR_CTS_ARGS)"
tool_setting = $(if $(filter undefined,$(origin $(1))),$(error $(1) is not set by the tool layer))

# top_corner_stage: stage name, input
define top_corner_stage
	@mkdir -p $(TOP_REPORTS)
	$(TOP_CORNER_ENV) IN=$(2) OUT=$@ $(PNR_RUN) $(TOP_SCRIPTS)/$(1).tcl > $(TOP_BUILD)/$(1).log 2>&1 \
	    || { tail -n 40 $(TOP_BUILD)/$(1).log; exit 1; }
endef

# clock tree
# A build that puts a stage of its own between placement and the clock tree
# names that stage's stamp and layout here.
TOP_CTS_AFTER ?= $(TOP_BUILD)/place.stamp
TOP_CTS_IN ?= $(TOP_BUILD)/place.odb

$(TOP_BUILD)/cts.stamp: $(TOP_CTS_AFTER) $(TOP_SLICE_LIB_FAST) FORCE
	@echo '$(TOP_CORNER_ENV) $(PNR_RUN)' > $@.settings
	$(call content_stamp,$@,$< $@.settings $(TOP_SCRIPTS)/cts.tcl $(TOP_SCRIPTS)/corners.tcl $(TOP_SUMMARY) $(TOP_SLICE_LIB_FAST))

$(TOP_BUILD)/cts.odb: $(TOP_BUILD)/cts.stamp | $(TOP_CTS_IN)
	$(call tool_setting,PNR_CTS_ARGS)
	$(call top_corner_stage,cts,$(TOP_CTS_IN))
	@cat $(TOP_REPORTS)/cts_summary.txt

# routing
$(TOP_BUILD)/route.stamp: $(TOP_BUILD)/cts.stamp FORCE
	@echo '$(TOP_CORNER_ENV) $(PNR_RUN)' > $@.settings
	$(call content_stamp,$@,$< $@.settings $(TOP_SCRIPTS)/route.tcl $(TOP_SCRIPTS)/corners.tcl $(TOP_SUMMARY))

$(TOP_BUILD)/route.odb: $(TOP_BUILD)/route.stamp | $(TOP_BUILD)/cts.odb
	$(call top_corner_stage,route,$(TOP_BUILD)/cts.odb)
	@cat $(TOP_REPORTS)/route_summary.txt

# fill, final layout and netlist
TOP_FINAL = $(TOP_BUILD)/final
TOP_FINAL_DEF = $(TOP_FINAL)/merino_top.def
TOP_FINAL_GDS = $(TOP_FINAL)/merino_top.gds

$(TOP_BUILD)/final.stamp: $(TOP_BUILD)/route.stamp FORCE
	@echo '$(TOP_CORNER_ENV) $(PNR_RUN)' > $@.settings
	$(call content_stamp,$@,$< $@.settings $(TOP_SCRIPTS)/final.tcl $(TOP_SCRIPTS)/corners.tcl $(TOP_SUMMARY))

$(TOP_BUILD)/final.odb: $(TOP_BUILD)/final.stamp | $(TOP_BUILD)/route.odb
	$(TOP_CORNER_ENV) IN=$(TOP_BUILD)/route.odb OUT=$@ FINAL_DIR=$(TOP_FINAL) $(PNR_RUN) $(TOP_SCRIPTS)/final.tcl \
	    > $(TOP_BUILD)/final.log 2>&1 || { tail -n 40 $(TOP_BUILD)/final.log; exit 1; }
	@cat $(TOP_REPORTS)/final_summary.txt

$(TOP_FINAL_DEF): $(TOP_BUILD)/final.odb

# the slices are placed as their own GDS, and the srams inside them stay empty cells
TOP_CELL_GDS = $(foreach vt,L R,$(TOP_PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
TOP_SLICE_GDS ?= $(SLICE_FINAL_GDS)

# The DEF reader needs every cell's LEF for its size, or flipped cells land a row off.
# The merge's own arguments join its stamp, so a changed command redoes it.
TOP_GDS_ARGS = --tech $(TOP_PLATFORM)/KLayout/asap7.lyt \
    $(foreach lef,$(abspath $(TOP_TECH_LEF) $(TOP_CELL_LEFS) $(TOP_SLICE_LEF)),--lef $(lef)) \
    $(foreach gds,$(TOP_CELL_GDS),--gds $(gds)) --block $(TOP_SLICE_GDS) --allow-empty 'fakeram.*'

$(TOP_BUILD)/gds.stamp: $(TOP_FINAL_DEF) $(TOP_SLICE_GDS) $(TOP_SLICE_LEF) $(TOP_SCRIPTS)/merge_gds.py FORCE
	@echo "$(GDS_RUN) $(TOP_GDS_ARGS)" > $@.settings
	$(call content_stamp,$@,$(TOP_FINAL_DEF) $(TOP_SLICE_GDS) $(TOP_SLICE_LEF) $(TOP_SCRIPTS)/merge_gds.py $@.settings)

$(TOP_FINAL_GDS): $(TOP_BUILD)/gds.stamp
	$(GDS_RUN) $(TOP_SCRIPTS)/merge_gds.py --def $(TOP_FINAL_DEF) $(TOP_GDS_ARGS) \
	    --out $@ > $(TOP_BUILD)/gds.log 2>&1 || { tail -n 20 $(TOP_BUILD)/gds.log; exit 1; }
	@tail -n 1 $(TOP_BUILD)/gds.log

# hand-off views from the final layout, one session for each corner
TOP_VIEWS = $(TOP_BUILD)/views
TOP_VIEWS_SDC = $(TOP_VIEWS)/merino_top.sdc
TOP_CORNERS = SS TT FF
TOP_VIEW_FILES = $(TOP_VIEWS)/merino_top.lef $(foreach corner,$(TOP_CORNERS),$(TOP_VIEWS)/merino_top_$(corner).lib) \
    $(TOP_VIEWS)/merino_top.v $(TOP_VIEWS)/merino_top.spef $(TOP_VIEWS_SDC)
top_corner_libs = $(strip $(call top_libs,$(1))) $(TOP_SLICE_VIEWS)/merino_slice_$(1).lib

# the integrating level puts its own driver at each input, so the views are timed without one
$(TOP_VIEWS_SDC): $(TOP_FUNC_SDC)
	@mkdir -p $(@D)
	grep -v set_driving_cell $< > $@

# As at the slice, the abstract keeps each pin under its own wire's obstruction,
# which is cleared round the pins after.
$(TOP_VIEWS)/merino_top.lef: $(TOP_BUILD)/final.odb $(TOP_SCRIPTS)/views_lef.tcl $(SLICE_SCRIPTS)/abstract_clearance.py
	$(call tool_setting,PNR_ABSTRACT_ARGS)
	@mkdir -p $(@D) $(TOP_BUILD)/abstract
	IN=$(TOP_BUILD)/final.odb VIEWS_DIR=$(TOP_BUILD)/abstract ABSTRACT_ARGS="$(PNR_ABSTRACT_ARGS)" $(PNR_RUN) $(TOP_SCRIPTS)/views_lef.tcl \
	    > $(TOP_BUILD)/views_lef.log 2>&1 || { tail -n 40 $(TOP_BUILD)/views_lef.log; exit 1; }
	$(GDS_RUN) $(SLICE_SCRIPTS)/abstract_clearance.py --lef $(TOP_BUILD)/abstract/merino_top.lef --tech $(TOP_TECH_LEF) \
	    --out $@ >> $(TOP_BUILD)/views_lef.log 2>&1 || { tail -n 20 $(TOP_BUILD)/views_lef.log; exit 1; }
	@tail -n 1 $(TOP_BUILD)/views_lef.log

$(TOP_VIEWS)/merino_top_%.lib: $(TOP_BUILD)/final.odb $(TOP_VIEWS_SDC) $(TOP_SCRIPTS)/views_lib.tcl $(TOP_SLICE_VIEWS)/merino_slice_%.lib
	IN=$(TOP_BUILD)/final.odb CORNER_LIBS="$(call top_corner_libs,$*)" VIEWS_SDC=$(TOP_VIEWS_SDC) \
	    SPEF=$(TOP_FINAL)/merino_top.spef PLATFORM_DIR=$(TOP_PLATFORM) VIEWS_DIR=$(TOP_VIEWS) VIEWS_CORNER=$* \
	    $(PNR_RUN) $(TOP_SCRIPTS)/views_lib.tcl > $(TOP_BUILD)/views_$*.log 2>&1 \
	    || { tail -n 40 $(TOP_BUILD)/views_$*.log; exit 1; }

$(TOP_VIEWS)/merino_top.v $(TOP_VIEWS)/merino_top.spef: $(TOP_VIEWS)/%: $(TOP_BUILD)/final.odb
	@mkdir -p $(@D)
	cp $(TOP_FINAL)/$* $@

# flat timing of both levels
# Each slice is read as its final netlist with its own parasitics, so the paths
# inside the slices and across their edges are timed together.
TOP_SLICE_FINAL_NETLIST ?= $(SLICE_FINAL)/$(SLICE).v
TOP_SLICE_FINAL_SPEF ?= $(SLICE_FINAL)/$(SLICE).spef
# the slice's libraries hold the top's thresholds too
flat_libs = $(call slice_libs,$(1))

top-flat-timing: $(TOP_BUILD)/final.odb $(TOP_SLICE_FINAL_NETLIST) $(TOP_SLICE_FINAL_SPEF)
	SLOW_LIBS="$(call flat_libs,SS)" FAST_LIBS="$(call flat_libs,FF)" \
	    SLICE_NETLIST=$(TOP_SLICE_FINAL_NETLIST) SLICE_SPEF=$(TOP_SLICE_FINAL_SPEF) \
	    TOP_NETLIST=$(TOP_FINAL)/merino_top.v TOP_SPEF=$(TOP_FINAL)/merino_top.spef \
	    FUNC_SDC=$(TOP_FUNC_SDC) REPORTS=$(TOP_REPORTS) $(PNR_RUN) $(TOP_SCRIPTS)/flat_timing.tcl \
	    > $(TOP_BUILD)/flat_timing.log 2>&1 || { tail -n 20 $(TOP_BUILD)/flat_timing.log; exit 1; }
	@cat $(TOP_REPORTS)/flat_summary.txt

# picture of the placed top
$(TOP_BUILD)/place.png: $(TOP_BUILD)/place.odb $(TOP_SCRIPTS)/picture.tcl
	$(TOP_LAYOUT_ENV) IN=$(TOP_BUILD)/place.def OUT=$@ PICTURE_LAYERS=M7 PICTURE_SUPPLIES=1 \
	    $(VIEWER_RUN) $(TOP_SCRIPTS)/picture.tcl > $(TOP_BUILD)/picture.log 2>&1 \
	    || { tail -n 20 $(TOP_BUILD)/picture.log; exit 1; }

# picture of the routed top, signal wires only
$(TOP_FINAL)/merino_top.png: $(TOP_FINAL_DEF) $(TOP_SCRIPTS)/picture.tcl
	$(TOP_LAYOUT_ENV) IN=$(TOP_FINAL_DEF) OUT=$@ PICTURE_LAYERS="M2 M3 M4 M5 M6 M7" PICTURE_SUPPLIES=0 \
	    $(VIEWER_RUN) $(TOP_SCRIPTS)/picture.tcl > $(TOP_BUILD)/picture_final.log 2>&1 \
	    || { tail -n 20 $(TOP_BUILD)/picture_final.log; exit 1; }

# targets
.PHONY: top-synth top-floorplan top-place top-picture top-cts top-route top-final top-views \
    top-flat-timing
top-synth: $(TOP_NETLIST)
top-floorplan: $(TOP_BUILD)/pdn.odb
top-place: $(TOP_BUILD)/place.odb
top-picture: $(TOP_BUILD)/place.png
top-cts: $(TOP_BUILD)/cts.odb
top-route: $(TOP_BUILD)/route.odb
top-final: $(TOP_FINAL_DEF) $(TOP_FINAL_GDS)
top-views: $(TOP_VIEW_FILES)

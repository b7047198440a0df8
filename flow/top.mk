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
TOP_TECH_LEF = $(TOP_PLATFORM)/lef/asap7_tech_1x_201209.lef
TOP_CELL_LEFS = $(foreach vt,L R,$(TOP_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
TOP_SLICE_LEF = $(TOP_SLICE_VIEWS)/merino_slice.lef
TOP_SLICE_LIB_SLOW = $(TOP_SLICE_VIEWS)/merino_slice_SS.lib

# cells that are never used
# As in the slice, the smallest sizes stay out, and so do latches, flops
# without a scan twin and flops other than LVT, so that every flop can take
# its scan twin. Clock gates come only from their wrapper.
TOP_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFASRHQN* DHLx* DLLx* \
    SDF* ICG* *DFF*_ASAP7_75t_R

# sources and constraints
TOP_RTL = rtl/merino_top.v rtl/merino_parser.v rtl/merino_write_sched.v rtl/merino_reset_sync.v rtl/merino_clock_gate.v
TOP_FUNC_SDC = constraints/merino_top_func.sdc
TOP_SHIFT_SDC = constraints/merino_top_shift.sdc
TOP_SCRIPTS = flow/top

.PHONY: top-synth top-floorplan top-place top-picture
top-synth: $(TOP_NETLIST)
top-floorplan: $(TOP_BUILD)/pdn.odb
top-place: $(TOP_BUILD)/place.odb
top-picture: $(TOP_BUILD)/place.png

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
TOP_LAYOUT_ENV = PLATFORM_DIR=$(TOP_PLATFORM) \
    TECH_LEF="$(TOP_TECH_LEF)" \
    CELL_LEFS="$(TOP_CELL_LEFS)" \
    SLOW_LIBS="$(TOP_SLOW_LIBS)" \
    SLICE_LEF=$(TOP_SLICE_LEF) \
    SLICE_LIB_SLOW=$(TOP_SLICE_LIB_SLOW) \
    FUNC_SDC=$(TOP_FUNC_SDC) \
    DONT_USE="$(TOP_DONT_USE)" \
    FLOW_TOP=$(TOP_SCRIPTS) \
    REPORTS=$(TOP_REPORTS)

# top_stage: stage name, input
define top_stage
	@mkdir -p $(TOP_REPORTS)
	$(TOP_LAYOUT_ENV) IN=$(2) OUT=$@ $(PNR_RUN) $(TOP_SCRIPTS)/$(1).tcl > $(TOP_BUILD)/$(1).log 2>&1 \
	    || { tail -n 40 $(TOP_BUILD)/$(1).log; exit 1; }
endef

# floorplan, pins and grid
$(TOP_BUILD)/floorplan.stamp: $(TOP_BUILD)/synth.stamp FORCE
	$(call content_stamp,$@,$< $(TOP_SCRIPTS)/floorplan.tcl $(TOP_SCRIPTS)/libraries.tcl)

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
	$(call content_stamp,$@,$< $(TOP_SCRIPTS)/place.tcl $(TOP_SCRIPTS)/libraries.tcl)

$(TOP_BUILD)/place.odb: $(TOP_BUILD)/place.stamp | $(TOP_BUILD)/pdn.odb
	$(call top_stage,place,$(TOP_BUILD)/pdn.odb)
	@cat $(TOP_REPORTS)/place_summary.txt

# picture of the placed top
$(TOP_BUILD)/place.png: $(TOP_BUILD)/place.odb $(TOP_SCRIPTS)/picture.tcl
	$(TOP_LAYOUT_ENV) IN=$(TOP_BUILD)/place.def OUT=$@ $(VIEWER_RUN) $(TOP_SCRIPTS)/picture.tcl \
	    > $(TOP_BUILD)/picture.log 2>&1 || { tail -n 20 $(TOP_BUILD)/picture.log; exit 1; }

SPARE_BUILD = $(BUILD)/spare

# held routing of a stage's own nets
# Every other net is held as special wiring in a scratch session from the DEF,
# and only the own nets' wiring is spliced back into the stage's DEF.
HELD_SCRIPTS = eco/route_held.tcl eco/splice_nets.py eco/finish.tcl eco/wiring_diff.py
SLICE_HELD_LEFS = $(abspath $(SLICE_TECH_LEF) $(SLICE_CELL_LEFS) $(SLICE_SRAM_LEFS))

# held_route: stage folder, lefs, layers, start def, environment of the timing session
define held_route
	LEFS="$(2)" HELD_IN=$(1)/place/placed.def HELD_NETS=$(1)/place/nets.txt HELD_OUT=$(1)/route \
	  HELD_LAYERS=$(3) $(PNR_RUN) eco/route_held.tcl > $(1)/route/route.log 2>&1 || { tail -n 40 $(1)/route/route.log; exit 1; }
	$(PYTHON) eco/splice_nets.py --base $(1)/place/placed.def --routed $(1)/route/routed.def \
	  --nets $(1)/place/nets.txt --out $(1)/route/spliced.def
	$(5) LEFS="$(2)" FINISH_IN=$(1)/route/spliced.def FINISH_OUT=$(1)/final \
	  $(PNR_RUN) eco/finish.tcl > $(1)/final/finish.log 2>&1 || { tail -n 40 $(1)/final/finish.log; exit 1; }
	$(PYTHON) eco/wiring_diff.py --start $(4) --final $(1)/final/$(notdir $(1)).def \
	  --own $(1)/place/nets.txt --out $(1)/final/rerouted.txt | tee $(1)/final/wiring.txt
endef

# spare stage of each release 1.2 layout
# The base layouts serve the base and 1.0 GHz revisions, and are timed at 1,000 ps.
SPARE_LAYOUTS = base grade
SPARE_SLICE_IN_base = $(BLACKHOLE_BUILD)/base/$(SLICE)/results/6_final.odb
SPARE_SLICE_IN_grade = $(BLACKHOLE_BUILD)/grade/$(SLICE)/results/6_final.odb
SPARE_SLICE_START_base = $(BLACKHOLE_BUILD)/base/$(SLICE)/final/$(SLICE).def
SPARE_SLICE_START_grade = $(BLACKHOLE_BUILD)/grade/$(SLICE)/final/$(SLICE).def
SPARE_TOP_IN_base = $(TOP_BUILD)/final.odb
SPARE_TOP_IN_grade = $(GRADE_TOP_FINAL)/merino_top.odb
SPARE_TOP_START_base = $(TOP_FINAL)/merino_top.def
SPARE_TOP_START_grade = $(GRADE_TOP_FINAL)/merino_top.def
SPARE_PERIOD_base = $(ECO_PERIOD)
SPARE_PERIOD_grade = $(GRADE_PERIOD)
SPARE_SLICE_SDC_base = $(SLICE_FUNC_SDC) $(ECO_SDC)
SPARE_SLICE_SDC_grade = $(SLICE_FUNC_SDC) $(GRADE_SDC) $(GRADE_SLICE_ROUND_SDC)
SPARE_TOP_SDC_base = $(TOP_FUNC_SDC) $(ECO_SDC)
SPARE_TOP_SDC_grade = $(TOP_FUNC_SDC) $(GRADE_SDC)
SPARE_TOP_VIEWS_base = $(BLACKHOLE_BUILD)/eco/$(SLICE)/abstract
SPARE_TOP_VIEWS_grade = $(BLACKHOLE_BUILD)/grade/$(SLICE)/abstract
SPARE_SCRIPTS = eco/spare.tcl $(HELD_SCRIPTS) $(SLICE_SCRIPTS)/summary.tcl

spare_slice_env = DESIGN_NAME=$(SLICE) PLATFORM_DIR=$(PLATFORM_DIR) SUMMARY=$(SLICE_SCRIPTS)/summary.tcl \
  SLOW_LIBS="$(call slice_libs,SS)" FAST_LIBS="$(call slice_libs,FF)" \
  SDC_FILES="$(SPARE_SLICE_SDC_$(1))" CLOCK_PERIOD=$(SPARE_PERIOD_$(1))
spare_top_env = DESIGN_NAME=merino_top PLATFORM_DIR=$(TOP_PLATFORM) SUMMARY=$(TOP_SUMMARY) \
  SLOW_LIBS="$(TOP_SLOW_LIBS) $(SPARE_TOP_VIEWS_$(1))/$(SLICE)_SS.lib" \
  FAST_LIBS="$(TOP_FAST_LIBS) $(SPARE_TOP_VIEWS_$(1))/$(SLICE)_FF.lib" \
  SDC_FILES="$(SPARE_TOP_SDC_$(1))" CLOCK_PERIOD=$(SPARE_PERIOD_$(1))
spare_top_lefs = $(abspath $(TOP_TECH_LEF) $(TOP_CELL_LEFS) $(SPARE_TOP_VIEWS_$(1))/$(SLICE).lef)

# spare_stage: layout, level, odb, start def, environment, settings, lefs, layers, timing inputs
# The rule of each start DEF writes its database too, so the stamp waits on the
# DEF and on the timing inputs, and reads the database once they are built.
define spare_stage
$(SPARE_BUILD)/layout-$(1)/$(2).stamp: FORCE | $(4) $(9)
	$$(call round_stamp,$$@,$(5) SPARE_SETTINGS=$(6) LAYERS=$(8),$(3) $(4) $(6) $(SPARE_SCRIPTS) $(9))

$(SPARE_BUILD)/layout-$(1)/$(2)/final/$(2).def: $(SPARE_BUILD)/layout-$(1)/$(2).stamp
	@rm -rf $(SPARE_BUILD)/layout-$(1)/$(2)
	@mkdir -p $(SPARE_BUILD)/layout-$(1)/$(2)/place $(SPARE_BUILD)/layout-$(1)/$(2)/route $(SPARE_BUILD)/layout-$(1)/$(2)/final
	$(5) SPARE_IN=$(3) SPARE_SETTINGS=$(6) SPARE_OUT=$(SPARE_BUILD)/layout-$(1)/$(2)/place \
	  $(PNR_RUN) eco/spare.tcl > $(SPARE_BUILD)/layout-$(1)/$(2)/place/spare.log 2>&1 \
	  || { tail -n 40 $(SPARE_BUILD)/layout-$(1)/$(2)/place/spare.log; exit 1; }
	@tail -n 2 $(SPARE_BUILD)/layout-$(1)/$(2)/place/start.txt
	$(call held_route,$(SPARE_BUILD)/layout-$(1)/$(2),$(7),$(8),$(4),$(5))
	@mkdir -p $(SPARE_BUILD)/layout-$(1)/$(2)/results
	cp $(SPARE_BUILD)/layout-$(1)/$(2)/final/$(2).odb $(SPARE_BUILD)/layout-$(1)/$(2)/results/6_final.odb
	@tail -n 1 $(SPARE_BUILD)/layout-$(1)/$(2)/final/end.txt
endef
$(foreach layout,$(SPARE_LAYOUTS),$(eval $(call spare_stage,$(layout),$(SLICE),$(SPARE_SLICE_IN_$(layout)),\
  $(SPARE_SLICE_START_$(layout)),$(call spare_slice_env,$(layout)),eco/spare_slice.tcl,$(SLICE_HELD_LEFS),M2-M3,$(SPARE_SLICE_SDC_$(layout)))))
$(foreach layout,$(SPARE_LAYOUTS),$(eval $(call spare_stage,$(layout),merino_top,$(SPARE_TOP_IN_$(layout)),\
  $(SPARE_TOP_START_$(layout)),$(call spare_top_env,$(layout)),eco/spare_top.tcl,$(call spare_top_lefs,$(layout)),M2-M3,\
  $(SPARE_TOP_SDC_$(layout)) $(addprefix $(SPARE_TOP_VIEWS_$(layout))/$(SLICE),.lef _SS.lib _FF.lib))))

.PHONY: spare-slice-base spare-slice-grade spare-top-base spare-top-grade
spare-slice-base spare-slice-grade: spare-slice-%: $(SPARE_BUILD)/layout-%/$(SLICE)/final/$(SLICE).def
spare-top-base spare-top-grade: spare-top-%: $(SPARE_BUILD)/layout-%/merino_top/final/merino_top.def

# revisions of the spare layouts
SPARE_SLICE_LAYOUT_base = $(SPARE_BUILD)/layout-base/$(SLICE)
SPARE_SLICE_LAYOUT_grade = $(SPARE_BUILD)/layout-grade/$(SLICE)
SPARE_TOP_LAYOUT_base = $(SPARE_BUILD)/layout-base/merino_top
SPARE_TOP_LAYOUT_grade = $(SPARE_BUILD)/layout-grade/merino_top
$(foreach layout,$(SPARE_LAYOUTS),$(eval $(call slice_gds,$(SPARE_SLICE_LAYOUT_$(layout)))))
$(foreach revision,$(RELEASE_REVISIONS),$(eval $(call release_revision,spare,$(revision),$(SPARE_SLICE_LAYOUT_$(REVISION_LAYOUT_$(revision))),$(SPARE_TOP_LAYOUT_$(REVISION_LAYOUT_$(revision))))))

.PHONY: spare-tops
spare-tops: $(foreach revision,$(RELEASE_REVISIONS),spare-top-$(revision))

# pictures of the spare layouts, spares marked
SPARE_PICTURE_LEFS_slice = $(SLICE_CELL_LEFS) $(SLICE_SRAM_LEFS)
SPARE_PICTURE_LEFS_top = $(TOP_CELL_LEFS) $(SPARE_TOP_VIEWS_grade)/$(SLICE).lef

doc/images/spare_slice.png: $(SPARE_SLICE_LAYOUT_base)/final/$(SLICE).def eco/spare_picture.py
	$(PYTHON) eco/spare_picture.py --def $< $(addprefix --lef ,$(SPARE_PICTURE_LEFS_slice)) --title slice --width 400 \
	  --out $(SPARE_BUILD)/spare_slice.svg
	convert $(SPARE_BUILD)/spare_slice.svg -colors 32 $@

doc/images/spare_top.png: $(SPARE_TOP_LAYOUT_grade)/final/merino_top.def eco/spare_picture.py
	$(PYTHON) eco/spare_picture.py --def $< $(addprefix --lef ,$(SPARE_PICTURE_LEFS_top)) --title top --width 720 \
	  --out $(SPARE_BUILD)/spare_top.svg
	convert $(SPARE_BUILD)/spare_top.svg -colors 32 $@

.PHONY: spare-pictures
spare-pictures: doc/images/spare_slice.png doc/images/spare_top.png

# clock and timing-budget reports of the routed layouts
REPORT_DIR ?= $(BUILD)/reports
REPORT_REVISIONS ?= base eco grade blackhole blackhole-eco blackhole-grade \
  spare spare-eco spare-grade reason reason-eco reason-grade

.PHONY: report-clock report-budget report-clock-fault report-budget-fault
.PRECIOUS: $(REPORT_DIR)/clock/%.txt $(REPORT_DIR)/budget/%.txt $(REPORT_DIR)/endpoints/%.txt

# layouts of each revision
REPORT_SLICE_FINAL_base = $(SLICE_FINAL)
REPORT_SLICE_FINAL_eco = $(ECO_SLICE_FINAL)
REPORT_SLICE_FINAL_grade ?= $(GRADE_SLICE_FINAL)
REPORT_TOP_FINAL_base = $(TOP_FINAL)
REPORT_TOP_FINAL_eco = $(ECO_TOP_FINAL)
REPORT_TOP_FINAL_grade ?= $(GRADE_TOP_FINAL)
REPORT_SLICE_VIEWS_base = $(TOP_SLICE_VIEWS)
REPORT_SLICE_VIEWS_eco = $(ECO_SLICE_VIEWS)
REPORT_SLICE_VIEWS_grade ?= $(GRADE_SLICE_VIEWS)
REPORT_SLICE_FINAL_blackhole = $(BLACKHOLE_FINAL_base)
REPORT_SLICE_FINAL_blackhole-eco = $(BLACKHOLE_FINAL_base)
REPORT_SLICE_FINAL_blackhole-grade = $(BLACKHOLE_FINAL_grade)
REPORT_TOP_FINAL_blackhole = $(BLACKHOLE_TOP_FINAL_base)
REPORT_TOP_FINAL_blackhole-eco = $(BLACKHOLE_TOP_FINAL_eco)
REPORT_TOP_FINAL_blackhole-grade = $(BLACKHOLE_TOP_FINAL_grade)
REPORT_SLICE_VIEWS_blackhole = $(BLACKHOLE_VIEWS_base)
REPORT_SLICE_VIEWS_blackhole-eco = $(BLACKHOLE_VIEWS_eco)
REPORT_SLICE_VIEWS_blackhole-grade = $(BLACKHOLE_VIEWS_grade)
REPORT_SDC_base =
REPORT_SDC_eco = $(ECO_SDC)
REPORT_SDC_grade = $(GRADE_SDC)
# the base constraints take their own period when CLOCK_PERIOD is unset
REPORT_PERIOD_base = -u CLOCK_PERIOD
REPORT_PERIOD_eco = CLOCK_PERIOD=$(ECO_PERIOD)
REPORT_PERIOD_grade = CLOCK_PERIOD=$(GRADE_PERIOD)
REPORT_SDC_blackhole = $(REPORT_SDC_base)
REPORT_SDC_blackhole-eco = $(REPORT_SDC_eco)
REPORT_SDC_blackhole-grade = $(REPORT_SDC_grade)
REPORT_PERIOD_blackhole = $(REPORT_PERIOD_base)
REPORT_PERIOD_blackhole-eco = $(REPORT_PERIOD_eco)
REPORT_PERIOD_blackhole-grade = $(REPORT_PERIOD_grade)

# release 1.3: the spare layouts and their fix
$(foreach release,spare reason,$(foreach revision,$(RELEASE_REVISIONS),\
  $(eval REPORT_SLICE_FINAL_$(release)$(REVISION_DASH_$(revision)) = $($(release)_SLICE_$(revision))/final) \
  $(eval REPORT_TOP_FINAL_$(release)$(REVISION_DASH_$(revision)) = $($(release)_TOP_$(revision))) \
  $(eval REPORT_SLICE_VIEWS_$(release)$(REVISION_DASH_$(revision)) = $($(release)_VIEWS_$(revision))) \
  $(eval REPORT_SDC_$(release)$(REVISION_DASH_$(revision)) = $(REPORT_SDC_$(revision))) \
  $(eval REPORT_PERIOD_$(release)$(REVISION_DASH_$(revision)) = $(REPORT_PERIOD_$(revision)))))

REPORT_INPUTS ?= $(SLICE_FINAL_DEF) $(TOP_FINAL_DEF) $(ECO_SLICE_DEF) $(ECO_TOP_DEF) $(GRADE_SLICE_DEF) $(GRADE_TOP_DEF) \
  $(foreach corner,SS FF,$(foreach views,$(TOP_SLICE_VIEWS) $(ECO_SLICE_VIEWS) $(GRADE_SLICE_VIEWS),$(views)/$(SLICE)_$(corner).lib)) \
  $(foreach revision,$(BLACKHOLE_REVISIONS),$(BLACKHOLE_TOP_FINAL_$(revision))/merino_top.def \
    $(foreach corner,SS FF,$(BLACKHOLE_VIEWS_$(revision))/$(SLICE)_$(corner).lib)) \
  $(foreach release,spare reason,$(foreach revision,$(RELEASE_REVISIONS),$($(release)_TOP_$(revision))/merino_top.def \
    $(foreach corner,SS FF,$($(release)_VIEWS_$(revision))/$(SLICE)_$(corner).lib)))

# inputs of each view: revision, corner
report_libs_slice = $(call slice_libs,$(2))
report_libs_top = $(call top_libs,$(2)) $(REPORT_SLICE_VIEWS_$(1))/$(SLICE)_$(2).lib
report_libs_flat = $(call flat_libs,$(2))
report_netlists_slice = $(REPORT_SLICE_FINAL_$(1))/$(SLICE).v
report_netlists_top = $(REPORT_TOP_FINAL_$(1))/merino_top.v
report_netlists_flat = $(call report_netlists_slice,$(1)) $(call report_netlists_top,$(1))
report_spef_slice = $(REPORT_SLICE_FINAL_$(1))/$(SLICE).spef
report_spef_top = $(REPORT_TOP_FINAL_$(1))/merino_top.spef
report_spef_flat = $(call report_spef_top,$(1))
report_sdc_slice = $(SLICE_FUNC_SDC) $(REPORT_SDC_$(1))
report_sdc_top = $(TOP_FUNC_SDC) $(REPORT_SDC_$(1))
report_sdc_flat = $(call report_sdc_top,$(1))
report_design_slice = $(SLICE)
report_design_top = merino_top
report_design_flat = merino_top

# report_env: revision, view, corner
report_env = env $(REPORT_PERIOD_$(1)) REVISION=$(1) VIEW=$(2) CORNER=$(3) \
  LIBS="$(strip $(call report_libs_$(2),$(1),$(3)))" NETLISTS="$(call report_netlists_$(2),$(1))" \
  DESIGN=$(report_design_$(2)) SPEF=$(call report_spef_$(2),$(1)) SLICE_SPEF=$(call report_spef_slice,$(1)) \
  SDC_FILES="$(strip $(call report_sdc_$(2),$(1)))"

# One session loads one corner, named by the fragment (revision_view_corner). A
# session that ends without its own FAIL line gets one.
report_words = $(subst _, ,$(1))

# report_session: fragment stem, script, further environment
define report_session
	@mkdir -p $(@D)
	@rm -f $@
	@$(call report_env,$(word 1,$(call report_words,$(1))),$(word 2,$(call report_words,$(1))),$(word 3,$(call report_words,$(1)))) \
	  $(3) OUT=$@ $(PNR_RUN) $(2) > $(@:.txt=.log) 2>&1; status=$$?; \
	  if [ $$status -ne 0 ] && ! grep -q '^FAIL' $@ 2>/dev/null; then \
	    echo "FAIL $(call report_words,$(1)): the session ended with status $$status, see $(@:.txt=.log)" >> $@; fi; \
	  test -s $@ || echo "FAIL $(call report_words,$(1)): the session wrote nothing, see $(@:.txt=.log)" > $@
endef

# report_summary: variable that holds the title
define report_summary
	@{ echo "# $($(1)), $* revision"; cat $^; } > $@
	@cat $@
	@! grep -q '^FAIL' $@
endef

# clock insertion and skew
REPORT_CLOCK_SESSIONS = slice_SS slice_FF top_SS top_FF flat_SS flat_FF
REPORT_CLOCK_TITLE = clock arrival of clk in ps from the clk port, midway between early and late, estimates on the typical-only SRAM views

$(REPORT_DIR)/clock/%.txt: FORCE
	$(call report_session,$*,checks/clock_tree.tcl)

$(REPORT_DIR)/clock_%.txt: $(foreach session,$(REPORT_CLOCK_SESSIONS),$(REPORT_DIR)/clock/%_$(session).txt)
	$(call report_summary,REPORT_CLOCK_TITLE)

report-clock: $(REPORT_INPUTS)
	$(MAKE) -k -f $(firstword $(MAKEFILE_LIST)) --no-print-directory $(foreach revision,$(REPORT_REVISIONS),$(REPORT_DIR)/clock_$(revision).txt)

# measured timing budget and worst endpoints
REPORT_BUDGET_SESSIONS = slice_SS flat_SS
REPORT_ENDPOINT_SESSIONS = slice_SS slice_FF top_SS top_FF
REPORT_BUDGET_TITLE = worst setup path of each group at SS in ps, with the group's failing ends and their total slack, the path delay from the launching clock pin or port and its split between cells and wires, estimates on the typical-only SRAM views
REPORT_ENDPOINT_TITLE = five worst setup endpoints at SS and hold endpoints at FF in ps, estimates on the typical-only SRAM views

$(REPORT_DIR)/budget/%.txt: FORCE
	$(call report_session,$*,checks/timing_budget.tcl,PART=groups)

$(REPORT_DIR)/endpoints/%.txt: FORCE
	$(call report_session,$*,checks/timing_budget.tcl,PART=endpoints)

$(REPORT_DIR)/budget_%.txt: $(foreach session,$(REPORT_BUDGET_SESSIONS),$(REPORT_DIR)/budget/%_$(session).txt)
	$(call report_summary,REPORT_BUDGET_TITLE)

$(REPORT_DIR)/endpoints_%.txt: $(foreach session,$(REPORT_ENDPOINT_SESSIONS),$(REPORT_DIR)/endpoints/%_$(session).txt)
	$(call report_summary,REPORT_ENDPOINT_TITLE)

report-budget: $(REPORT_INPUTS)
	$(MAKE) -k -f $(firstword $(MAKEFILE_LIST)) --no-print-directory \
	  $(foreach revision,$(REPORT_REVISIONS),$(REPORT_DIR)/budget_$(revision).txt $(REPORT_DIR)/endpoints_$(revision).txt)

# each report must fail once on a bad input
REPORT_FAULTS = $(REPORT_DIR)/faults

# the slice's parasitics without the nets of its clock tree
report-clock-fault: $(SLICE_FINAL_DEF)
	@mkdir -p $(REPORT_FAULTS)
	awk '/^\*NAME_MAP/ { names = 1 } /^\*D_NET/ { names = 0; skip = ($$2 in tree) } \
	  names && $$2 ~ /^clknet_/ { tree[$$1] = 1 } !skip { print } /^\*END/ { skip = 0 }' \
	  $(SLICE_FINAL)/$(SLICE).spef > $(REPORT_FAULTS)/$(SLICE).spef
	! cmp -s $(SLICE_FINAL)/$(SLICE).spef $(REPORT_FAULTS)/$(SLICE).spef
	! $(call report_env,base,slice,SS) SPEF=$(REPORT_FAULTS)/$(SLICE).spef OUT=$(REPORT_FAULTS)/clock.txt \
	  $(PNR_RUN) checks/clock_tree.tcl > $(REPORT_FAULTS)/clock.log 2>&1
	grep '^FAIL base slice SS: [0-9]* unannotated clock nets' $(REPORT_FAULTS)/clock.txt

# the level 7 node memory renamed in the slice's netlist and parasitics, as a
# changed module path would
REPORT_FAULT_RENAME = s/u_level7\(\\*\)\.u_memory\(\\*\)\.u_macro/u_level7\1.u_memory\2.u_moved/g

report-budget-fault: $(SLICE_FINAL_DEF)
	@mkdir -p $(REPORT_FAULTS)
	sed '$(REPORT_FAULT_RENAME)' $(SLICE_FINAL)/$(SLICE).v > $(REPORT_FAULTS)/$(SLICE).v
	sed '$(REPORT_FAULT_RENAME)' $(SLICE_FINAL)/$(SLICE).spef > $(REPORT_FAULTS)/renamed.spef
	! cmp -s $(SLICE_FINAL)/$(SLICE).v $(REPORT_FAULTS)/$(SLICE).v
	! $(call report_env,base,slice,SS) NETLISTS=$(REPORT_FAULTS)/$(SLICE).v SPEF=$(REPORT_FAULTS)/renamed.spef \
	  PART=groups OUT=$(REPORT_FAULTS)/budget.txt $(PNR_RUN) checks/timing_budget.tcl > $(REPORT_FAULTS)/budget.log 2>&1
	grep '^FAIL base slice SS: level hop, first cycle, level 7: cells pattern u_level7.u_memory.u_macro matches nothing' \
	  $(REPORT_FAULTS)/budget.txt

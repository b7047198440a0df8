include tools/simulation.mk

CHECKS = $(BUILD)/checks
CHECK_TIMEOUT ?= 900
CHECK_SRAM_MODELS = $(sort $(wildcard models/*.v))
TOP_FINAL ?= $(TOP_BUILD)/final

.PHONY: check-scan-slice check-scan-top check-reset-x check-vt \
  check-faults check-scan-slice-fault check-reset-x-fault check-vt-fault

# cell models of every threshold
# The kit has simulation models of its RVT cells only. The LVT and SLVT cells have
# the same functions, so renamed copies of those models are made in the build folder.
CHECK_CELLS = $(CHECKS)/cells
CHECK_CELL_SOURCES = $(sort $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v))

$(CHECK_CELLS)/models.f: $(CHECK_CELL_SOURCES)
	@test -n "$(CHECK_CELL_SOURCES)" || { echo "FAIL no cell models in $(PLATFORM_DIR)/verilog/stdcell"; exit 1; }
	@mkdir -p $(@D)
	@printf '%s\n' $(CHECK_CELL_SOURCES) > $@.new
	@for vt in L SL; do for source in $(CHECK_CELL_SOURCES); do \
	  copy=$(@D)/$$(basename $$source | sed "s/_RVT_/_$${vt}VT_/"); \
	  sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $$source > $$copy && echo $$copy >> $@.new || exit 1; \
	done; done
	@mv $@.new $@

# scan shift through every chain
# scan_check: output folder, chain count, chain files, netlists, defines
define scan_check
	@rm -rf $(1)
	@mkdir -p $(1)
	@for file in $(4); do test -s $$file || { echo "FAIL $$file is missing"; exit 1; }; done
	tclsh checks/scan_chains.tcl $(1)/chains.f $(2) $(3) > $(1)/chains.log 2>&1; status=$$?; \
	  cat $(1)/chains.log; exit $$status
	@{ cat $(CHECK_CELLS)/models.f; printf '%s\n' $(CHECK_SRAM_MODELS) $(4) $(5) checks/scan_shift_tb.sv; \
	  cat $(1)/chains.f; } > $(1)/run.f
	timeout $(CHECK_TIMEOUT) $(call SIM_NETLIST_CHECK_RUN,scan_shift_tb,$(1)/run.f) > $(1)/sim.log 2>&1; status=$$?; \
	  grep -E '^(ok|FAIL|chain [0-9]+ cycle|SCAN SHIFT)' $(1)/sim.log || tail -n 20 $(1)/sim.log; \
	  test $$status -eq 0 && grep -q '^SCAN SHIFT CHECK PASSED' $(1)/sim.log
endef

SCAN_SLICE_NETLIST ?= $(SLICE_FINAL)/$(SLICE).v
SCAN_SLICE_CHAINS ?= $(SLICE_FINAL)/$(SLICE).scan_chains.txt
SCAN_SLICE_OUT ?= $(CHECKS)/scan_slice

check-scan-slice: $(CHECK_CELLS)/models.f
	$(call scan_check,$(SCAN_SLICE_OUT),2,$(SCAN_SLICE_CHAINS),$(SCAN_SLICE_NETLIST))

# The top's own chain file gives chains 16 and 17. Chains 2p and 2p+1 are expected
# to be the slice's chains, with neither a flop nor an inversion added by the top.
SCAN_TOP_NETLISTS ?= $(TOP_FINAL)/merino_top.v $(TOP_SLICE_VIEWS)/$(SLICE).v
SCAN_TOP_SLICE_CHAINS = $(foreach p,0 1 2 3 4 5 6 7,-offset $$((2 * $(p))) -prefix u_slice$(p). $(SCAN_SLICE_CHAINS))
SCAN_TOP_CHAINS ?= $(TOP_FINAL)/merino_top.scan_chains.txt $(SCAN_TOP_SLICE_CHAINS)
SCAN_TOP_OUT ?= $(CHECKS)/scan_top

check-scan-top: $(CHECK_CELLS)/models.f
	$(call scan_check,$(SCAN_TOP_OUT),18,$(SCAN_TOP_CHAINS),$(SCAN_TOP_NETLISTS),+define+SCAN_TOP)

# no unknown control output after reset
# Each run starts from unknown registers: a reset held for six edges, the same with a
# configuration beat in the first cycle after it, and a reset of a single edge.
RESET_X_RTL ?= $(sort $(wildcard rtl/*.v))
RESET_X_CELLS = $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
RESET_X_OUT ?= $(CHECKS)/reset_x
RESET_X_RUNS = held:+low=6 beat:+low=6+beat=1 single:+low=1

check-reset-x:
	@rm -rf $(RESET_X_OUT)
	@mkdir -p $(RESET_X_OUT)
	@for file in $(RESET_X_RTL) $(CHECK_SRAM_MODELS) $(RESET_X_CELLS); do \
	  test -s $$file || { echo "FAIL $$file is missing"; exit 1; }; done
	@printf '%s\n' $(RESET_X_RTL) $(CHECK_SRAM_MODELS) $(RESET_X_CELLS) checks/reset_x_tb.sv > $(RESET_X_OUT)/run.f
	@failed=0; for run in $(RESET_X_RUNS); do \
	  name=$${run%%:*}; plusargs=$$(echo $${run#*:} | sed 's/+/ +/g'); \
	  echo "reset run $$name:$$plusargs"; \
	  timeout $(CHECK_TIMEOUT) $(call SIM_CHECK_RUN,reset_x_tb,$(RESET_X_OUT)/run.f) $$plusargs \
	    > $(RESET_X_OUT)/$$name.log 2>&1; status=$$?; \
	  grep -E '^(reset sampled|cycle after|[0-9]+ requests|RESET X)' $(RESET_X_OUT)/$$name.log \
	    || tail -n 20 $(RESET_X_OUT)/$$name.log; \
	  test $$status -eq 0 && grep -q '^RESET X CHECK PASSED' $(RESET_X_OUT)/$$name.log || failed=1; \
	done; exit $$failed

# SLVT share of each level
# The final layout is counted where it exists, else the placed one.
VT_LIMIT ?= 24
VT_SLICE_DEF ?= $(firstword $(wildcard $(SLICE_FINAL_DEF) $(SLICE_RESULTS)/3_place.def) $(SLICE_FINAL_DEF))
VT_TOP_DEF ?= $(firstword $(wildcard $(TOP_FINAL)/merino_top.def $(TOP_BUILD)/place.def) $(TOP_FINAL)/merino_top.def)
VT_SLICE_LEFS = $(SLICE_TECH_LEF) $(SLICE_CELL_LEFS) $(SLICE_SRAM_LEFS)
VT_TOP_LEFS = $(VT_SLICE_LEFS) $(SLICE_ABSTRACT)/$(SLICE).lef
VT_OUT ?= $(CHECKS)/vt
VT_CHECK = QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit checks/vt_share.tcl

check-vt:
	@mkdir -p $(VT_OUT)
	@failed=0; for level in slice top; do \
	  if [ $$level = slice ]; then def=$(VT_SLICE_DEF); lefs="$(VT_SLICE_LEFS)"; \
	  else def=$(VT_TOP_DEF); lefs="$(VT_TOP_LEFS)"; fi; \
	  echo "$$level: $$def"; \
	  test -s $$def || { echo "FAIL $$def is missing"; failed=1; continue; }; \
	  LEFS="$$lefs" DEF=$$def LIMIT=$(VT_LIMIT) $(VT_CHECK) > $(VT_OUT)/$$level.log 2>&1 || failed=1; \
	  grep -v '^\[INFO' $(VT_OUT)/$$level.log; \
	done; exit $$failed

# each check must fail on a broken copy
CHECK_FAULTS = $(CHECKS)/faults

check-faults: check-scan-slice-fault check-reset-x-fault check-vt-fault

# the 501st flop of chain 0 gets the scan input net of the flop before it, which
# leaves that flop out of the chain
check-scan-slice-fault: $(CHECK_CELLS)/models.f
	@mkdir -p $(CHECK_FAULTS)
	awk -v before="$$(sed -n 501p $(SCAN_SLICE_CHAINS) | cut -d' ' -f2)" \
	  -v after="$$(sed -n 502p $(SCAN_SLICE_CHAINS) | cut -d' ' -f2)" \
	  'FNR == 1 { pass++ } \
	  $$1 ~ /_ASAP7_75t_/ { name = $$2; sub(/^\\/, "", name) } \
	  pass == 1 && name == before && match($$0, /\.SI\([^)]*\)/) { net = substr($$0, RSTART, RLENGTH) } \
	  pass == 2 && name == after && net != "" { sub(/\.SI\([^)]*\)/, net) } \
	  pass == 2 { print }' $(SCAN_SLICE_NETLIST) $(SCAN_SLICE_NETLIST) > $(CHECK_FAULTS)/merino_slice.v
	! cmp -s $(SCAN_SLICE_NETLIST) $(CHECK_FAULTS)/merino_slice.v
	! $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory check-scan-slice SCAN_SLICE_NETLIST=$(CHECK_FAULTS)/merino_slice.v \
	  SCAN_SLICE_OUT=$(CHECK_FAULTS)/scan_slice
	grep '^FAIL chain 0' $(CHECK_FAULTS)/scan_slice/sim.log

# the waiting queue's head loses its reset
RESET_X_FAULT_RTL = $(addprefix $(CHECK_FAULTS)/rtl/,$(notdir $(wildcard rtl/*.v)))

check-reset-x-fault:
	@rm -rf $(CHECK_FAULTS)/rtl
	@mkdir -p $(CHECK_FAULTS)/rtl
	cp $(wildcard rtl/*.v) $(CHECK_FAULTS)/rtl/
	sed -i "/head_valid <= 1'b0;/d" $(CHECK_FAULTS)/rtl/merino_write_sched.v
	! cmp -s rtl/merino_write_sched.v $(CHECK_FAULTS)/rtl/merino_write_sched.v
	! $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory check-reset-x RESET_X_RTL="$(RESET_X_FAULT_RTL)" \
	  RESET_X_OUT=$(CHECK_FAULTS)/reset_x RESET_X_RUNS=held:+low=6
	grep '^RESET X CHECK FAILED' $(CHECK_FAULTS)/reset_x/held.log

# every INVx1 and BUFx2 of the slice taken to SLVT
check-vt-fault:
	@mkdir -p $(CHECK_FAULTS)
	sed -E 's/ (INVx1|BUFx2)_ASAP7_75t_R / \1_ASAP7_75t_SL /' $(VT_SLICE_DEF) > $(CHECK_FAULTS)/merino_slice.def
	! $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory check-vt VT_SLICE_DEF=$(CHECK_FAULTS)/merino_slice.def VT_OUT=$(CHECK_FAULTS)/vt
	grep '^FAIL logic cells' $(CHECK_FAULTS)/vt/slice.log

# bench_miss: output folder, design file, its release, the release to model, run name
# The bench models a later release than the rtl that the design file names, so it
# must fail, and only where the two releases answer differently.
define bench_miss
	@rm -rf $(1)
	@mkdir -p $(1)
	python3 -c 'import json, os, sys; d = json.load(open("$(2)")); \
	  missing = [f for f in d["files"] + d["bench"]["files"] if not os.path.exists(f)]; \
	  missing and sys.exit("FAIL missing: " + " ".join(missing)); \
	  d["bench"]["defines"] == ["MERINO_RELEASE_$(3)"] or sys.exit("FAIL defines are %s" % d["bench"]["defines"]); \
	  d["bench"]["defines"] = ["MERINO_RELEASE_$(4)"]; print(json.dumps(d, indent=2))' > $(1)/design.json
	sed -e '1,/^\[/{/^name = /d}' -e 's|^design = .*|name = "$(5)"\ndesign = "$(1)/design.json"|' \
	  signoff/$(basename $(notdir $(2))).toml > $(1)/signoff.toml
	! $(SIGNOFF) run $(1)/signoff.toml --only design,bench -j $(SIGNOFF_THREADS) --out $(1)/out > $(1)/signoff.log 2>&1
	grep -h '^CASE FAIL' $(1)/out/bench/run.test=select.log
endef

# release 1.2 bench on the release 1.1 rtl: the ten select cases where rule 2 differs
RULE_MISS = $(CHECKS)/rule_miss

.PHONY: check-rule-miss check-reason-miss
check-rule-miss:
	$(call bench_miss,$(RULE_MISS),designs/merino_slice.json,1_1,1_2,merino_slice-rule-miss)
	test "$$(grep -c '^CASE FAIL' $(RULE_MISS)/out/bench/run.test=select.log)" = 10
	awk -v kind=rule -f checks/bench_miss.awk $(RULE_MISS)/out/bench/run.*.log

# release 1.3 bench on the release 1.2 rtl: the select cases whose winning blackhole
# has a field other than 0, and drops of the same kind in the other runs
REASON_MISS = $(CHECKS)/reason_miss

check-reason-miss:
	$(call bench_miss,$(REASON_MISS),designs/merino_slice_blackhole.json,1_2,1_3,merino_slice-reason-miss)
	test "$$(grep -c '^CASE FAIL' $(REASON_MISS)/out/bench/run.test=select.log)" = 30
	awk -v kind=reason -f checks/bench_miss.awk $(REASON_MISS)/out/bench/run.*.log

comma = ,
empty =
space = $(empty) $(empty)

# slice against its rtl
SLICE_EQUIVALENCE_JOB = tools/eqcheck_slice.yaml
SLICE_EQUIVALENCE_NETLIST = $(SLICE_CI)/3_place.v
SLICE_EQUIVALENCE = $(SLICE_CI)/equivalence
SLICE_EQUIVALENCE_SOURCES = $(shell python3 -c 'import json; print(*json.load(open("designs/merino_slice.json"))["files"])')
SLICE_EQUIVALENCE_LIBRARIES = $(subst $(space),$(comma)$(space),$(foreach lib,$(call slice_libs,SS),'$(lib)'))

# The rtl ties scan_out low and the chains are stitched after global placement, so
# scan_out is taken off the reference and off the copy of the netlist.
SLICE_EQUIVALENCE_REMOVED_PORTS = scan_out

# The checker refuses a path through a symbolic link and inputs in its working
# folder, so it runs in the resolved folder with its inputs in in/.
.PHONY: slice-equivalence
slice-equivalence: slice-ci-place
	@rm -rf $(SLICE_EQUIVALENCE)
	@mkdir -p $(SLICE_EQUIVALENCE)/in
	@test -n "$(SLICE_EQUIVALENCE_SOURCES)"
	tclsh tools/remove_ports.tcl $(SLICE_EQUIVALENCE_NETLIST) $(SLICE_EQUIVALENCE)/in/netlist.v \
	  $(SLICE_EQUIVALENCE_REMOVED_PORTS)
	$(SYNTH) ref --top $(SLICE) --threads $(THREADS) $(addprefix --lib ,$(call slice_libs,SS)) \
	  $(addprefix --remove-port ,$(SLICE_EQUIVALENCE_REMOVED_PORTS)) \
	  --findings $(SLICE_EQUIVALENCE)/in/reference.findings -o $(SLICE_EQUIVALENCE)/in/reference.v \
	  $(SLICE_EQUIVALENCE_SOURCES) > $(SLICE_EQUIVALENCE)/reference.log 2>&1 \
	  || { tail -n 20 $(SLICE_EQUIVALENCE)/reference.log; exit 1; }
	@sed -e "s|@LIBRARIES@|$(SLICE_EQUIVALENCE_LIBRARIES)|" -e "s|@THREADS@|$(THREADS)|" \
	  $(SLICE_EQUIVALENCE_JOB) > $(SLICE_EQUIVALENCE)/job.yaml
	cd "$$(realpath -e $(SLICE_EQUIVALENCE))" && { $(EQCHECK_RUN) job.yaml > eqcheck.out 2>&1; \
	  status=$$?; grep -h Verdict eqcheck.out || tail -n 20 eqcheck.out; exit $$status; }

# patched slices against the changed rtl
# equivalence_run: folder, netlist, rtl files, expected exit status if not 0
define equivalence_run
	@rm -rf $(1)
	@mkdir -p $(1)/in
	@test -n "$(3)"
	tclsh tools/remove_ports.tcl $(2) $(1)/in/netlist.v $(SLICE_EQUIVALENCE_REMOVED_PORTS)
	$(SYNTH) ref --top $(SLICE) --threads $(THREADS) $(addprefix --lib ,$(call slice_libs,SS)) \
	  $(addprefix --remove-port ,$(SLICE_EQUIVALENCE_REMOVED_PORTS)) \
	  --findings $(1)/in/reference.findings -o $(1)/in/reference.v $(3) > $(1)/reference.log 2>&1 \
	  || { tail -n 20 $(1)/reference.log; exit 1; }
	@sed -e "s|@LIBRARIES@|$(SLICE_EQUIVALENCE_LIBRARIES)|" -e "s|@THREADS@|$(THREADS)|" \
	  $(SLICE_EQUIVALENCE_JOB) > $(1)/job.yaml
	cd "$$(realpath -e $(1))" && { $(EQCHECK_RUN) job.yaml > eqcheck.out 2>&1; \
	  status=$$?; grep -h Verdict eqcheck.out || tail -n 20 eqcheck.out; test $$status -eq $(or $(4),0); }
endef

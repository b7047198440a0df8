SYNTH = gatesyn
PNR = laypnr
SIM = poppy
EQCHECK = eqcheck
VIEWER = openroad

# command lines
# Every run takes the same pinned thread count, so that a rerun repeats.
SYNTH_SCRIPT = tools/synth.tcl
SYNTH_RUN = THREADS=$(THREADS) $(SYNTH) $(SYNTH_SCRIPT)
PNR_RUN = $(PNR) -no_init -no_splash -threads $(THREADS) -exit
VIEWER_RUN = QT_QPA_PLATFORM=offscreen $(VIEWER) -no_init -no_splash -threads $(THREADS) -exit
# the GDS merge runs in a Python that has the KLayout module
GDS_RUN = $(or $(PYTHON_EXE),python3)
SIM_RUN = $(SIM) sim --threads $(THREADS) --build-threads $(THREADS)
# equivalence takes its thread count from the job file's threads key
EQCHECK_RUN = $(EQCHECK) --config

# integration run
# It also stops at a constraint that matches nothing or a value that the router
# would guess, and the hook names the checks by which it ends.
PNR_CHECK_RUN = $(PNR) --no-guess -no_init -no_splash -threads $(THREADS) -exit
PNR_CHECK_HOOK = tools/ci_checks.tcl

# equivalence
include tools/equivalence.mk

# router options of its own
# The tree builder spends skew on timing unless bounded, which clocked the top's
# registers 140 ps after the slices' insides. The abstract writer merges the
# obstruction over the pins unless it keeps the detail of the layout.
PNR_CTS_ARGS = -max_skew 30
PNR_ABSTRACT_ARGS = -bloat_factor 0 -edge_detail 1.0
# Electrical repair leaves the nets of ports held by case analysis alone unless
# asked, and scan_en is held in both modes, so its tree needs the option.
PNR_REPAIR_ARGS = -case_ports
# Hold repair may move cells to shorten wires unless told not to, and an ECO
# round moves no start cell.
PNR_HOLD_REPAIR_ARGS = -skip_cell_moves

# the project's own simulation checks: top module, then file list
# Netlists run with the specify blocks of the cell models off, so that the kit's
# timing checks and delayed nets stay out of a zero-delay run.
SIM_CHECK_RUN = $(SIM_RUN) --top $(1) -f $(2)
SIM_NETLIST_CHECK_RUN = $(SIM_RUN) -nospecify --top $(1) -f $(2)

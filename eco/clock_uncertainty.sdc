# The locked limits hold setup uncertainty to the base's 31.2 ps, so the ECO keeps
# that figure, 1.2 ps above 3% of its own period.
set_clock_uncertainty -setup 31.2 [get_clocks clk]

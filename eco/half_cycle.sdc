# half-cycle paths in the slice rounds
# Flat, the slice's clock reaches its pin through the top's tree, and the rise and
# fall edges share no credit for the common path there. That took 15.4 ps from the
# falling-edge write data paths at 870 ps, so the slice's own rounds aim 20 ps
# further on them.
set_clock_uncertainty -setup 51.2 -fall_from [get_clocks clk] -rise_to [get_clocks clk]

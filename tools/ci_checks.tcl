# the integration run ends on placement, grid and constraint checks alone, because
# hold, slew and setup are closed only after the clock tree
check_run {placement power_grid clocked timed}

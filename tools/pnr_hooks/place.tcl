# Placement checks for the run record

# Judge a legal placement, a connected grid and timed endpoints. Pulse width and period limits wait for
# the clock tree, since ideal clocks carry no slew.
check_run {placement power_grid timed}

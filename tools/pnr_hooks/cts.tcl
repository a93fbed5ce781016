# Clock tree checks for the run record

# Limits are judged from here on, now that the clocks carry the slew of the tree.
check_run {placement power_grid clocked timed limits}

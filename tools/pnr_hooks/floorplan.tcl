# Floorplan checks for the run record

check_run power_grid

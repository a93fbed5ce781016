# Corner checks for the run record

# The typical and fast libraries hold the cells of the slow ones by design, each for its own scene, and the
# fast RVT XNOR2 and XOR2 views carry an arc group that the slow ones lack, which the timer passes by.
check_run -allow {STA-9719 STA-1122}

# Once the tree is built, the merged mode times scan_mode, the clock select, from a register behind the
# mux that it selects. The timer cuts that loop at the reference pin, which costs no path of a real mode.
check_run -allow STA-7710

# The run record's own checks name no scene, so they time the first one, the slow corner.
check_run -allow STA-1556

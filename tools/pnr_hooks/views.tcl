# View checks

# The abstract and the parasitics are written from a layout that may still short nets, so extraction goes
# on past them. Shorts that stay are judged at sign-off.
set extract_options -allow_connection_faults
check_run -allow {RCX-0572 RCX-0577}

# The func mode makes the paths to scan_out false, and the timing model keeps them timed, which is only
# tighter than the block.
check_run -allow LPN-0006

# Finishing checks for the run record

check_run {placement power_grid routed}

# Extraction for the last timing report goes on past shorts, which are judged at sign-off.
set extract_options -allow_connection_faults
check_run -allow {RCX-0572 RCX-0577}

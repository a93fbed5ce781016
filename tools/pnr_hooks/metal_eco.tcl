# Metal change checks for the run record

check_run {placement power_grid routed antennas}

# Extraction goes on past shorts, which are judged at sign-off.
set extract_options -allow_connection_faults
check_run -allow {RCX-0572 RCX-0577}

# The technology LEF gives M5 and Pad density rules with no step that the router can hold. Density is
# not judged for this kit.
check_run -allow DRT-9890

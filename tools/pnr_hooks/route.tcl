# Routing checks for the run record

# The markers that the router leaves are mended in the ECO stage and judged at sign-off.
check_run {placement power_grid routed antennas}

# The technology LEF gives M5 and Pad density rules with no step that the router can hold. Density is
# not judged for this kit.
check_run -allow DRT-9890

# The kit's LEF carries no antenna rules, so the router's antenna check has nothing to measure and says
# so. Sign-off judges antennas on the GDS.
check_run -allow ANT-9700

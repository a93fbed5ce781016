# Layout settings

# platform
set design_name mynah_ntx
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set site_name asap7sc7p5t
set thread_count 4

# threshold voltages, LVT first as the main one
set vt_tags {L R SL}
set vt_names {L LVT R RVT SL SLVT}

# floorplan
set target_utilization 0.44
set aspect_ratio 5
# Keep four rows between core and die, so that the pins on the die edge stand clear of the rows.
set core_margin 1.08
set tap_master TAPCELL_ASAP7_75t_R

# Taps every 50 um in a row, staggered by half that in the next row, give each well a tap every 25 um,
# well inside the 30 um reach of the kit's rule, also in the short rows beside the macros.
set tap_distance 25

# Repair at placement grew the cell area by 5.9% on the first full netlist with scan flops.
set placement_growth 0.06

# macros
set macro_master fakeregfile_64x64
set bank_count 16

# Keep 2.16 um beside each SRAM free of rows, so that its 230 M4 pins can leave the edge before the
# first cells, and 1.08 um above and below it.
set macro_halo {2.16 1.08}

# Register paths of the north band and of the macro channels. All other registers belong to the south band.
set north_patterns {cores*}
set channel_patterns {banks*}

# pins
set pin_layer M5
set core_count 16

# power grid
set supply_pin_layer M9

# routing
set signal_layers {M2 M7}
set clock_layers {M4 M7}
set routing_adjustment 0.25

# scan
set scan_chain_count 16
set scan_master SDFHx1_ASAP7_75t_
set scan_flop_pattern {SDFH*_ASAP7_75t_*}
set plain_flop_pattern {DFFHQNx*_ASAP7_75t_*}

# At a target density of 0.5 rather than 0.6, the first placement left 13,300 tracks of global route
# overflow instead of 36,700 and its worst east-west cut fell from 80% to 74%, for 10 ps of slack.
set place_density 0.50

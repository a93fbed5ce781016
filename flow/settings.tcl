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

# Frozen outline, from the RTL freeze (specification, "RTL freeze"): run r04's routed block used 15,194 um2
# of cells, taps and macros, which fill 44% of a 5:1 core of 308 rows by 7,700 sites (415.80 x 83.16 um).
# The floorplan still derives the outline from the netlist and reports both.
set frozen_rows 308
set frozen_sites 7700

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

# ports
set port_buffer BUFx2_ASAP7_75t_R

# clock tree
set clock_ports {clk_core clk_scan}
set clock_gate_pattern {ICG*}
set clock_buffers {BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_wire_layer M5
set clock_skew_limit 30
set clock_slew_target 70

# The tree's nets keep the default width and spacing, since the wider rules cost tracks at the crowded
# middle of the strip, and the kit's sign-off judges no crosstalk.
set clock_ndr none
# Sign-off's extraction read up to 5.5 ps less hold at the fast corner than the flow's own in run r01, where
# four input paths into the ports missed by up to 4.9 ps, so every repair leaves 15 ps.
set hold_margin 15
# Setup repair aims at zero slack, and the ECO stage judges setup against zero, unless a grade sets a
# margin in ps.
set setup_margin 0
set hold_cells {HB*xp67_ASAP7_75t_*}
set budgeted_ports {core_* mesh_* cfg_*}
set slvt_share_limit 0.28

# The SRAM clock gates and their tree are SLVT, so that the SRAM clock pins come about 60 ps ahead of
# the registers from the clock root. In LVT they came 38 ps ahead.
set sram_gate_master ICGx8DC_ASAP7_75t_SL
set sram_clock_root_buffer BUFx16f_ASAP7_75t_SL
set sram_clock_buffers {BUFx12f_ASAP7_75t_SL}
set sram_clock_lead 60
set sram_tap_reach 20

# routing
set signal_layers {M2 M7}
set clock_layers {M4 M7}
set routing_adjustment 0.25
set route_thread_count 8

# Give the detailed router a time budget, within which it starts again while that gains. Without one it
# stopped after six rounds with 3,882 markers at the middle of the strip, because the count fell slowly.
set route_time_limit 2700

# The layers keep no reserve, and nets are routed globally without regard to timing, because the east-west
# cut in the middle of the strip needs nearly all the horizontal tracks. With a reserve of 10 % the global
# route overflowed by 2,958 tracks, with none but timing-driven by 6, and with neither it left none.
set route_layer_adjustments {M2 0.0 M3 0.0 M4 0.0 M5 0.0 M6 0.0 M7 0.0}
set route_critical_nets 0

# finishing
# Each threshold voltage has its own fillers, which fill the gaps beside cells of its implant.
set fill_cells {}
foreach tag $vt_tags {
    lappend fill_cells FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag
}

# Extraction after routing takes further options from the router's hooks, such as going on past shorts
# that the router left, which sign-off judges.
set extract_options {}

# scan
set scan_chain_count 16
set scan_master SDFHx1_ASAP7_75t_
set scan_flop_pattern {SDFH*_ASAP7_75t_*}
set plain_flop_pattern {DFFHQNx*_ASAP7_75t_*}

# At a target density of 0.5 rather than 0.6, the first placement left 13,300 tracks of global route
# overflow instead of 36,700 and its worst east-west cut fell from 80% to 74%, for 10 ps of slack. At 0.5
# the placer still left the ends of the south band empty and the global route after the clock tree one
# track short near the configuration pins. At 0.45 it spreads the cells into the ends and routes without
# overflow, for about the same slack at global route.
set place_density 0.45

# grade settings
# A faster grade of the block gives its own values in a file of its own, read last.
if {[info exists ::env(FLOW_GRADE)]} {
    source $::env(FLOW_GRADE)
}

# Mynah-NTX timing constraints

# The mode comes from SIGNOFF_MODE (func or shift). Without it the file gives the
# merged mode of the layout flow, with both clocks and scan_en left free so that
# shift paths get hold repair too.
set mode merged
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift merged}} {
    error "mynah_ntx.sdc: unknown mode $mode"
}
set core_clocked [expr {$mode ne "shift"}]
set scan_clocked [expr {$mode ne "func"}]

# Clock clk_core
# The 1.2 GHz grade gives its period in ps through CORE_PERIOD.
set core_period 909
if {[info exists ::env(CORE_PERIOD)]} {
    set core_period $::env(CORE_PERIOD)
}
if {$core_clocked} {
    create_clock -name clk_core -period $core_period [get_ports clk_core]
}

# Clock clk_scan
set scan_period 10000
if {$scan_clocked} {
    create_clock -name clk_scan -period $scan_period [get_ports clk_scan]
}

# Uncertainty and latency
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
set tree_built [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]
if {$tree_built} {
    set_propagated_clock [all_clocks]
}

# Clock mux
if {$mode eq "merged"} {
    # Both clocks reach every register through ntx_clock_mux, but only one of
    # them runs at a time, so no path between them is real.
    set_clock_groups -physically_exclusive -group clk_core -group clk_scan
}

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM has a typical view only, so its arcs and checks carry 10% instead of 5%.
set sram [get_lib_cells */fakeregfile_64x64]
set_timing_derate -early 0.90 -cell_delay $sram
set_timing_derate -late 1.10 -cell_delay $sram
set_timing_derate -early 1.10 -cell_check $sram
set_timing_derate -late 1.10 -cell_check $sram

# Test controls
if {$mode eq "func"} {
    # Functional mode selects clk_core at the mux and holds every flop in capture.
    set_case_analysis 0 [get_ports scan_mode]
    set_case_analysis 0 [get_ports scan_en]
}
if {$mode eq "shift"} {
    # Shift mode selects clk_scan at the mux. scan_en stays timed.
    set_case_analysis 1 [get_ports scan_mode]
}

# Reset input
# The zero input delay only anchors rst_core_n to the running clock, so that the
# timer lists no unconstrained endpoint at the synchronizer.
set reset_clock [expr {$core_clocked ? "clk_core" : "clk_scan"}]
set_input_delay 0 -clock $reset_clock [get_ports rst_core_n]
# rst_core_n is asynchronous and only enters the two-flop synchronizer
# ntx_reset_sync, so it is bounded to one core period instead of a port budget.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_core_n]
# The synchronizer absorbs any skew of the reset edge, so no hold applies.
set_false_path -hold -from [get_ports rst_core_n]

# Port delays are taken from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl

# Interfaces in functional mode, budgets as shares of the period
if {$core_clocked} {
    set outside [at_mean_arrival clk_core]
    foreach {pattern share} {core_* 0.40 mesh_* 0.45 cfg_* 0.50} {
        set budget [expr {$share * $core_period}]
        set inputs [get_ports -filter "direction == input" $pattern]
        set outputs [get_ports -filter "direction == output" $pattern]
        set_input_delay {*}$outside -max $budget $inputs
        set_input_delay {*}$outside -min 0 $inputs
        set_output_delay {*}$outside -max $budget $outputs
        set_output_delay {*}$outside -min 0 $outputs
    }
}

# Scan ports in functional mode
# Until the layout flow stitches the chains, scan_in drives nothing and
# scan_out is tied low, so there is nothing to constrain.
set stitched [llength [get_pins -quiet -hierarchical */SI]]
if {$mode eq "func" && $stitched} {
    set budget [expr {0.30 * $core_period}]
    set_input_delay {*}$outside -max $budget [get_ports scan_in]
    set_input_delay {*}$outside -min 0 [get_ports scan_in]
    set_output_delay {*}$outside -max $budget [get_ports scan_out]
    set_output_delay {*}$outside -min 0 [get_ports scan_out]
    # scan_in is ignored and scan_out has no meaning while scan_en is held low,
    # so their paths carry no function. Shift mode times them.
    set_false_path -from [get_ports scan_in]
    set_false_path -to [get_ports scan_out]
}

# Every port in shift mode, the test ports alone in the merged mode
if {$scan_clocked} {
    set outside [at_mean_arrival clk_scan]
    set budget [expr {0.30 * $scan_period}]
    if {$mode eq "shift"} {
        set inputs [get_ports -filter "direction == input" {core_* mesh_* cfg_* scan_en scan_in}]
        set outputs [all_outputs]
    } else {
        set inputs [get_ports {scan_en scan_mode scan_in}]
        set outputs [get_ports scan_out]
    }
    set_input_delay {*}$outside -max $budget $inputs
    set_input_delay {*}$outside -min 0 $inputs
    set_output_delay {*}$outside -max $budget $outputs
    set_output_delay {*}$outside -min 0 $outputs
}

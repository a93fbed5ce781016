# Routed timing and rule ECO stage

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/corners.tcl
set ::clock_tree_built 1
read_sdc $::env(DESIGN_SDC)
run_hook eco

# Count what is left to mend: setup, hold, slew and load limits, and the router's markers. The gating
# check that the timer infers at the clock mux is left out, since only the merged mode times the select.
proc measure {label} {
    set spef_file [file join $::stage_dir $label.spef]
    extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules {*}$::extract_options
    write_spef $spef_file
    read_spef $spef_file
    set setup {}
    set hold {}
    foreach corner $::corners {
        lappend setup {*}[dict values [dict remove [group_slacks max $corner] "gated clock"]]
        lappend hold {*}[dict values [dict remove [group_slacks min $corner] "gated clock"]]
    }
    set setup [tcl::mathfunc::min {*}$setup]
    set hold [tcl::mathfunc::min {*}$hold]
    with_output_to_variable limits {report_check_types -violators -max_slew -max_capacitance -max_fanout}
    set limit_count [regexp -all {VIOLATED} $limits]
    set drc_file [file join $::stage_dir $label.drc.rpt]
    detailed_route -check_only -output_drc $drc_file -verbose 0
    set channel [open $drc_file]
    set markers [regexp -all -line {^\s*violation type} [read $channel]]
    close $channel
    puts [format "ECO %s: setup %.1f ps, hold %.1f ps, %d limit violations, %s routing markers" $label $setup $hold \
        $limit_count $markers]
    return [list $setup $hold $limit_count $markers]
}
set_thread_count $route_thread_count
lassign [measure before] setup hold limit_count markers

# Leave a clean database as it is, with setup and hold judged against the repair margins.
if {$setup >= $setup_margin && $hold >= $hold_margin && $limit_count == 0 && $markers == 0} {
    puts "ECO: nothing to mend"
} else {
    # Repair on the extracted wires with the fillers out, inside an incremental global route, so that
    # only the nets whose pins changed or moved lose their wires.
    remove_fillers
    global_route -start_incremental
    repair_design
    repair_timing -setup {*}$setup_repair_options
    unset_dont_use $hold_cells
    repair_timing -hold -hold_margin $hold_margin
    set_dont_use $hold_cells
    detailed_placement
    global_route -end_incremental
    detailed_route -output_drc [file join $stage_dir route_drc.rpt] -droute_time_limit $route_time_limit -verbose 1
    measure after
}
set_thread_count $thread_count
stage_done eco

# Design setup

source [file join [file dirname [info script]] settings.tcl]
set flow_dir [file dirname [file normalize [info script]]]
set stage_dir $::env(STAGE_DIR)
set stage_start [clock milliseconds]
file mkdir $stage_dir

set_thread_count $thread_count

# Pass a setup margin to the repairs only where a grade sets one, so that the released layouts are made
# by the same commands as before.
set setup_repair_options [expr {$setup_margin > 0 ? [list -setup_margin $setup_margin] : {}}]

# name a result of this stage
proc stage_file {suffix} {
    return [file join $::stage_dir $::design_name.$suffix]
}

# write the database and the DEF, which openroad and sign-off read
proc stage_done {stage} {
    write_db [stage_file $stage.odb]
    write_def [stage_file $stage.def]
    set seconds [expr {([clock milliseconds] - $::stage_start) / 1000.0}]
    puts [format "Stage %s done in %.0f s" $stage $seconds]
}

# Source the tool's own hook for this point of the flow, where the make include gives a folder of hooks.
proc run_hook {name} {
    if {![info exists ::env(PNR_HOOKS)]} return
    set file [file join $::env(PNR_HOOKS) $name.tcl]
    if {[file exists $file]} {
        uplevel #0 [list source $file]
    }
}

# read the platform
set library_groups {AO INVBUF OA SEQ SIMPLE}
set liberty_files {}
foreach tag $vt_tags {
    set vt [dict get $vt_names $tag]
    foreach group $library_groups {
        set found [glob -nocomplain $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
        if {[llength $found] != 1} {
            error "expected one $group $vt slow library, found [llength $found]"
        }
        lappend liberty_files {*}$found
    }
}
lappend liberty_files $platform_dir/lib/NLDM/$macro_master.lib

if {[info exists ::env(PREVIOUS_DB)]} {
    read_db $::env(PREVIOUS_DB)
} else {
    read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
    foreach tag $vt_tags {
        read_lef $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
    }
    read_lef $platform_dir/lef/$macro_master.lef
}
foreach file $liberty_files {
    read_liberty $file
}
if {![info exists ::env(PREVIOUS_DB)]} {
    read_verilog $::env(DESIGN_NETLIST)
    link_design $design_name
}

# read constraints and wire values
read_sdc $::env(DESIGN_SDC)
source $platform_dir/setRC.tcl
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

# Keep flip-flops without a scan twin and the small cells that crowd pin access out of the repairs.
set_dont_use {DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* *x1p*_ASAP7_75t_* *xp*_ASAP7_75t_*}

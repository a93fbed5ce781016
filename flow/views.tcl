# Hand-off views

source [file join [file dirname [info script]] settings.tcl]
set view_dir $::env(VIEW_DIR)
set corner $::env(VIEW_CORNER)
set_thread_count $thread_count
read_db $::env(PREVIOUS_DB)
source $platform_dir/setRC.tcl
set spef_file [file join $view_dir $design_name.spef]

# source the router's own hook for the views, where the make include gives a folder of hooks
if {[info exists ::env(PNR_HOOKS)]} {
    source [file join $::env(PNR_HOOKS) views.tcl]
}

# The abstract and the parasitics come from one session, the timing views from one session a corner.
if {$corner eq "abstract"} {
    write_abstract_lef -bloat_occupied_layers [file join $view_dir $design_name.lef]
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules {*}$extract_options
    write_spef $spef_file
    puts "Views: abstract and parasitics written"
} else {
    # Read this corner's libraries alone, because with several corners loaded the fast view takes the slow
    # clock-to-output and hides hold at the top.
    set tag [dict get {slow SS typical TT fast FF} $corner]
    foreach vt_tag $vt_tags {
        set vt [dict get $vt_names $vt_tag]
        foreach group {AO INVBUF OA SEQ SIMPLE} {
            set found [glob -nocomplain $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
            if {[llength $found] != 1} {
                error "expected one $group $vt slow library, found [llength $found]"
            }
            read_liberty [string map [list _SS_ _${tag}_] [lindex $found 0]]
        }
    }
    read_liberty $platform_dir/lib/NLDM/$macro_master.lib

    # Time the block from the routed parasitics and an SDC without driving cells, which a timing model
    # would otherwise count into every arc from an input.
    set ::clock_tree_built 1
    read_sdc $::env(VIEW_SDC)
    read_spef $spef_file
    write_timing_model -library_name ${design_name}_$tag -cell_name $design_name \
        [file join $view_dir ${design_name}_$tag.lib]
    puts "Views: $corner timing model written"
}

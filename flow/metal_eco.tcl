# Metal-only change stage

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/corners.tcl
set ::clock_tree_built 1
read_sdc $::env(DESIGN_SDC)
run_hook metal_eco

# Time the layout on its extracted wires, at every corner
proc measure {label} {
    set spef_file [file join $::stage_dir $label.spef]
    extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules {*}$::extract_options
    write_spef $spef_file
    read_spef $spef_file
    set lines {}
    foreach corner $::corners {
        lappend lines [report_corner_slack $label $corner]
    }
    return $lines
}

# Note each cell's master and place, which the change must keep
proc base_layers {} {
    set cells {}
    foreach inst [$::block getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $cells
}

set base [base_layers]

# note each net's pins, to find those that lose one
set start_pins {}
foreach net [$block getNets] {
    dict set start_pins $net [$net getITerms]
}

# Make the change. The change script lists the nets whose pins it changes in eco_nets and the spares it
# takes in eco_spares. A net that only gains pins keeps its wires, and the router adds a branch to them.
# A net that loses a pin loses its wires, which would still run to that pin.
set eco_nets {}
set eco_spares {}
source $::env(METAL_ECO_CHANGE)
set eco_nets [lsort -unique $eco_nets]
set changed_nets {}
set cut_nets 0
foreach net $eco_nets {
    dict set changed_nets $net 1
    if {[$net getWire] eq "NULL"} {
        continue
    }
    set pins [$net getITerms]
    foreach iterm [dict get $start_pins $net] {
        if {$iterm ni $pins} {
            odb::dbWire_destroy [$net getWire]
            incr cut_nets
            break
        }
    }
}

# Hold every other routed net as a special net whose special wires copy its wires. The routers treat
# special wires as fixed, so they route the change around these nets and never move them. Each net's
# own wire is set aside and comes back after the route.
set held {}
set held_shapes 0
set shapes [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $changed_nets $net] || [$net getWire] eq "NULL"} {
        continue
    }
    set wire [$net getWire]
    set swire [odb::dbSWire_create $net ROUTED]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            odb::dbSBox_create $swire $via {*}[$shape getViaXY] NONE
        } else {
            set box [$shape getBox]
            odb::dbSBox_create $swire [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
        }
        incr held_shapes
    }
    $wire detach
    $net setSpecial
    foreach iterm [$net getITerms] {
        $iterm setSpecial
    }
    lappend held $net $wire
}
puts "Metal change: [expr {[llength $held] / 2}] nets held with $held_shapes shapes, $cut_nets nets cut"

# Route the change's nets. The global route gives the new nets guides on M2 and M3 alone. The detailed
# router keeps the flow's top layer, because it routes anew every net with wire above its top layer, and
# the nets that only gain a pin keep their wires up to M7.
set_thread_count $route_thread_count
set_routing_layers -signal M2-M3
global_route -verbose
detailed_route -output_drc [file join $stage_dir route_drc.rpt] -droute_time_limit $route_time_limit \
    -bottom_routing_layer [lindex $signal_layers 0] -top_routing_layer [lindex $signal_layers 1] -verbose 1
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_thread_count $thread_count

# give the held nets their own wires back
foreach {net wire} $held {
    $net destroySWires
    $net clearSpecial
    foreach iterm [$net getITerms] {
        $iterm clearSpecial
    }
    $wire attach $net
}

# Hold the base layers to the start's
set changed [dict keys [dict filter [base_layers] script {name cell} {
    expr {![dict exists $base $name] || [dict get $base $name] ne $cell}
}]]
if {[llength $changed] || [dict size [base_layers]] != [dict size $base]} {
    error "the change moved, resized, added or removed cells: [lrange $changed 0 9]"
}
puts "Metal change: [llength $eco_nets] nets rewired on [llength $eco_spares] spare cells, other nets held,\
    base layers kept"

set channel [open [file join $stage_dir spares_used.txt] w]
puts $channel [join [lsort [lmap inst $eco_spares {$inst getName}]] \n]
close $channel

# Write the final database, DEF and netlist before extraction, which drops the router's patches
write_db [file join $stage_dir $design_name.odb]
write_def [file join $stage_dir $design_name.def]
write_verilog -remove_cells [concat $tap_master $fill_cells] [file join $stage_dir $design_name.v]

set timing_after [measure after]
set timing_file [file join $stage_dir timing.rpt]
set channel [open $timing_file w]
puts $channel "Timing after the metal change (generated by flow/metal_eco.tcl)"
puts $channel [join $timing_after \n]
close $channel
foreach corner $corners {
    report_checks -path_delay min_max -scenes $corner -digits 1 -fields {slew cap fanout} >> $timing_file
}
report_check_types -violators -max_slew -max_capacitance -max_fanout -digits 1 >> $timing_file
puts [format "Stage final done in %.0f s" [expr {([clock milliseconds] - $stage_start) / 1000.0}]]

# Pin placement

set die [$block getDieArea]
set m5_grid [$block findTrackGrid [$tech findLayer $pin_layer]]
lassign [$m5_grid getGridPatternX 0] pin_track_origin pin_track_count pin_track_step

# Spread ports evenly over a stretch of one edge, each on an M5 track.
proc place_row {ports from to y} {
    set step [expr {($to - $from) / double([llength $ports])}]
    set index 0
    foreach port $ports {
        set x [expr {$from + ($index + 0.5) * $step}]
        set x [expr {$::pin_track_origin + round(($x - $::pin_track_origin) / $::pin_track_step) * $::pin_track_step}]
        place_pin -pin_name $port -layer $::pin_layer -location [list [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]] \
            -force_to_die_boundary
        incr index
    }
}

# Pins are snapped onto the die edge by design, so the note for each is left out.
suppress_message PPL 70

# group the port bits by bus, in the order the netlist declares them
set buses {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[regexp {^(.*)\[(\d+)\]$} $name -> bus bit]} {
        dict lappend buses $bus [list $bit $name]
    } else {
        dict lappend buses $name [list 0 $name]
    }
}
dict for {bus bits} $buses {
    dict set buses $bus [lmap pair [lsort -integer -index 0 $bits] {lindex $pair 1}]
}
set placed {}

# North edge: the ports of core c in the c-th sixteenth, west to east.
set sixteenth [expr {($core_ux - $core_lx) / double($core_count)}]
for {set core_index 0} {$core_index < $core_count} {incr core_index} {
    set ports {}
    dict for {bus bits} $buses {
        if {![string match core_* $bus]} continue
        set width [expr {[llength $bits] / $core_count}]
        lappend ports {*}[lrange $bits [expr {$core_index * $width}] [expr {($core_index + 1) * $width - 1}]]
    }
    set from [expr {$core_lx + $core_index * $sixteenth}]
    place_row $ports $from [expr {$from + $sixteenth}] [$die yMax]
    lappend placed {*}$ports
}
set north_count [llength $placed]

# South edge, west to east: test, the first half of egress, clock, reset and clock select at the centre where
# the tree starts, the second half of egress, then configuration.
set clock_ports {clk_core rst_core_n clk_scan scan_mode}
set test_ports {}
set egress_ports {}
set configuration_ports {}
dict for {bus bits} $buses {
    if {$bus in $clock_ports} continue
    switch -glob $bus {
        scan_* { lappend test_ports {*}$bits }
        mesh_* { lappend egress_ports {*}$bits }
        cfg_* { lappend configuration_ports {*}$bits }
    }
}
set half [expr {[llength $egress_ports] / 2}]
set centre_ports [concat [lrange $egress_ports 0 [expr {$half - 1}]] $clock_ports [lrange $egress_ports $half end]]
set quarter [expr {($core_ux - $core_lx) / 4.0}]
place_row $test_ports $core_lx [expr {$core_lx + $quarter}] [$die yMin]
place_row $centre_ports [expr {$core_lx + $quarter}] [expr {$core_ux - $quarter}] [$die yMin]
place_row $configuration_ports [expr {$core_ux - $quarter}] $core_ux [$die yMin]
lappend placed {*}$test_ports {*}$centre_ports {*}$configuration_ports

# every signal port must have found its edge
set missing {}
dict for {bus bits} $buses {
    foreach bit $bits {
        if {$bit ni $placed} {
            lappend missing $bit
        }
    }
}
if {[llength $missing]} {
    error "ports left without a place: [lrange $missing 0 9]"
}
puts "Pins placed: $north_count north, [expr {[llength $placed] - $north_count}] south"

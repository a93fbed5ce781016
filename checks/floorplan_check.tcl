# Floorplan and scan check

set check_dir [file dirname [file normalize [info script]]]
source [file join $check_dir .. flow settings.tcl]

# targets of the specification
# The outline was sized for 44% at rev A. A later revision in the same outline is held to its own plan.
set outline_utilization 44.0
set utilization_target [expr {[info exists ::env(CHECK_UTILIZATION)] ? double($::env(CHECK_UTILIZATION)) : $outline_utilization}]
set utilization_tolerance 3.0
set aspect_target 5.0
set least_halo {2.0 1.0}
set channel_range {24.0 36.0}
set least_signal_layer M2
set most_signal_layer M7
set supply_layers {M1 M2 M5 M8 M9}

# count and print one result
set passed 0
set failed 0
proc check {name condition {detail ""}} {
    if {[uplevel 1 [list expr $condition]]} {
        incr ::passed
        puts "PASS $name $detail"
    } else {
        incr ::failed
        puts "FAIL $name $detail"
    }
}

# read the placed design
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach tag $vt_tags {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
read_lef $platform_dir/lef/$macro_master.lef
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
# convert database units to microns
proc um {value} {
    expr {$value / double($::dbu)}
}
puts "Checking [file tail $::env(CHECK_DEF)]"

# flow settings
check "settings: utilization target" {abs(100 * $target_utilization - $outline_utilization) < 0.01} $target_utilization
check "settings: aspect ratio" {$aspect_ratio == $aspect_target} $aspect_ratio
check "settings: macro halo" {[lindex $macro_halo 0] >= [lindex $least_halo 0] && [lindex $macro_halo 1] >= [lindex $least_halo 1]} $macro_halo
check "settings: signal layers" {$signal_layers eq [list $least_signal_layer $most_signal_layer]} $signal_layers
set clock_low [[$tech findLayer [lindex $clock_layers 0]] getRoutingLevel]
set clock_high [[$tech findLayer [lindex $clock_layers 1]] getRoutingLevel]
check "settings: clock layers" {$clock_low >= [[$tech findLayer $least_signal_layer] getRoutingLevel] && \
    $clock_high <= [[$tech findLayer $most_signal_layer] getRoutingLevel]} $clock_layers
check "settings: pin layer" {$pin_layer eq "M5"} $pin_layer
check "settings: supply pin layer" {$supply_pin_layer eq "M9"} $supply_pin_layer
check "settings: chain count" {$scan_chain_count == 16} $scan_chain_count

# outline and utilization
set core_width [um [$core dx]]
set core_height [um [$core dy]]
# The 8-slot derivative keeps rev A's width and takes the height that its own trial layout gave.
set frozen_outline {308 7700}
set derivative_outline {331 7700}
if {[info exists core_sites]} {
    set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
    check "outline: rev A's width" {[$core dx] == [lindex $frozen_outline 1] * $site_width} [format "%.3f x %.3f um" $core_width $core_height]
    set frozen_outline $derivative_outline
} else {
    check "outline: 5:1" {abs($core_width / $core_height - $aspect_target) < 0.05} [format "%.3f x %.3f um" $core_width $core_height]
}
set site_row [lindex [$block getRows] 0]
set outline [list [expr {round([$core dy] / double([[$site_row getSite] getHeight]))}] \
    [expr {round([$core dx] / double([[$site_row getSite] getWidth]))}]]
set settings_outline [expr {[info exists frozen_rows] ? [list $frozen_rows $frozen_sites] : "derived"}]
check "outline: frozen rows x sites" {$outline eq $frozen_outline && $settings_outline eq $frozen_outline} \
    "[join $outline { x }] (settings $settings_outline)"
set used 0.0
set macros {}
set scan_flops {}
set other_registers {}
set spares {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER}} continue
    set used [expr {$used + [$master getWidth] * double([$master getHeight])}]
    if {[$master isBlock]} {
        lappend macros $inst
    } elseif {[info exists spare_prefix] && [string match $spare_prefix* [$inst getName]]} {
        lappend spares $inst
    } elseif {[string match $scan_flop_pattern [$master getName]]} {
        lappend scan_flops $inst
    } elseif {[$master isSequential] && ![string match ICG* [$master getName]]} {
        lappend other_registers $inst
    }
}
set utilization [expr {100 * $used / ([$core dx] * double([$core dy]))}]
# The target holds for the routed block. A placed block must stay below it, since the clock tree and the
# repairs after placement take their room from the same core (4.3 points from placement to routing in run r04).
set routed 0
foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {$routed} {
    check "utilization of the routed block" {abs($utilization - $utilization_target) <= $utilization_tolerance} \
        [format "%.1f %% (%.1f um2 of %.1f um2)" $utilization [expr {$used / $dbu / $dbu}] [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]]
} else {
    check "utilization of the placed block below the target" {$utilization < $utilization_target} \
        [format "%.1f %% (%.1f um2 of %.1f um2)" $utilization [expr {$used / $dbu / $dbu}] [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]]
}

# macro row: count, bank order, orientation, pairs, flush ends, grid, keep-outs
check "macros: count" {[llength $macros] == $bank_count} [llength $macros]
set by_x [lsort -integer -index 1 [lmap inst $macros {list $inst [[$inst getBBox] xMin]}]]
set numbers [lmap pair $by_x {regexp -all -inline {\d+} [[lindex $pair 0] getName]}]
set bank_order_ok 0
for {set position 0} {$position < [llength [lindex $numbers 0]]} {incr position} {
    set order [lmap list $numbers {lindex $list $position}]
    set expected {}
    for {set bank 0} {$bank < $bank_count} {incr bank} {
        lappend expected $bank
    }
    if {$order eq $expected} {
        set bank_order_ok 1
    }
}
check "macros: bank b is the b-th from the west" {$bank_order_ok}
set ys [lsort -unique [lmap pair $by_x {[[lindex $pair 0] getBBox] yMin}]]
check "macros: one row" {[llength $ys] == 1} [lmap y $ys {um $y}]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
check "macros: row-aligned" {[llength $ys] == 1 && ([lindex $ys 0] - [$core yMin]) % $row_height == 0}
set index 0
set orientation_faults {}
set status_faults {}
set inside_faults {}
foreach pair $by_x {
    set inst [lindex $pair 0]
    set expected [expr {$index % 2 ? "R0" : "MY"}]
    if {[$inst getOrient] ne $expected} {
        lappend orientation_faults "[$inst getName]:[$inst getOrient]"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend status_faults [$inst getName]
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
        lappend inside_faults [$inst getName]
    }
    incr index
}
check "macros: even banks MY, odd banks R0" {[llength $orientation_faults] == 0} [join $orientation_faults]
check "macros: fixed" {[llength $status_faults] == 0} [join $status_faults]
check "macros: inside the core" {[llength $inside_faults] == 0} [join $inside_faults]
set boxes [lmap pair $by_x {[lindex $pair 0] getBBox}]
check "macros: west end flush" {[[lindex $boxes 0] xMin] == [$core xMin]}
check "macros: east end flush" {[[lindex $boxes end] xMax] == [$core xMax]}
set channels {}
set back_faults {}
set overlap_faults {}
for {set index 0} {$index + 1 < [llength $boxes]} {incr index} {
    set gap [expr {[[lindex $boxes $index+1] xMin] - [[lindex $boxes $index] xMax]}]
    if {$gap < 0} {
        lappend overlap_faults $index
    }
    if {$index % 2 == 0} {
        lappend channels [um $gap]
    } elseif {$gap != 0} {
        lappend back_faults "[expr {$index}]-[expr {$index + 1}]:[um $gap]"
    }
}
check "macros: no overlap" {[llength $overlap_faults] == 0} [join $overlap_faults]
check "macros: pairs back to back" {[llength $back_faults] == 0} [join $back_faults]
set narrow [lmap width $channels {expr {$width < [lindex $channel_range 0] || $width > [lindex $channel_range 1] ? $width : [continue]}}]
check "macros: channel widths" {[llength $channels] == $bank_count / 2 && [llength $narrow] == 0} \
    [format "%.2f to %.2f um" [tcl::mathfunc::min {*}$channels] [tcl::mathfunc::max {*}$channels]]
set grid [$tech getManufacturingGrid]
set grid_faults [lmap box $boxes {expr {[$box xMin] % $grid || [$box yMin] % $grid ? [$box xMin] : [continue]}}]
check "macros: on the manufacturing grid" {[llength $grid_faults] == 0}

# Keep-outs: no cell but taps and end caps inside a macro's halo.
lassign $macro_halo halo_x halo_y
set halo_x [expr {round($halo_x * $dbu)}]
set halo_y [expr {round($halo_y * $dbu)}]
set intruders {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} continue
    set box [$inst getBBox]
    foreach macro $boxes {
        if {[$box xMax] > [$macro xMin] - $halo_x && [$box xMin] < [$macro xMax] + $halo_x && \
            [$box yMax] > [$macro yMin] - $halo_y && [$box yMin] < [$macro yMax] + $halo_y} {
            lappend intruders [$inst getName]
        }
    }
}
check "keep-outs: no cell in a macro halo" {[llength $intruders] == 0} "[llength $intruders] [lrange $intruders 0 4]"

# Taps: every cell lies within the kit's reach of a tap along both of its wells, counting taps in its own
# row and in the row that shares the well, within the same stretch of row between macros.
set tap_reach [expr {30 * $dbu}]
set row_step [[[lindex [$block getRows] 0] getSite] getHeight]
set taps_by_row {}
set stretches {}
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend stretches [$box yMin] [list [$box xMin] [$box xMax]]
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
        set box [$inst getBBox]
        dict lappend taps_by_row [$box yMin] [expr {([$box xMin] + [$box xMax]) / 2}]
    }
}
dict for {y xs} $taps_by_row {
    dict set taps_by_row $y [lsort -integer $xs]
}
proc nearest_tap {y x from to} {
    if {![dict exists $::taps_by_row $y]} {
        return -1
    }
    set xs [dict get $::taps_by_row $y]
    set index [lsearch -integer -sorted -bisect $xs $x]
    set best -1
    foreach candidate [list [lindex $xs $index] [lindex $xs [expr {$index + 1}]]] {
        if {$candidate eq "" || $candidate < $from || $candidate > $to} continue
        set distance [expr {abs($candidate - $x)}]
        if {$best < 0 || $distance < $best} {
            set best $distance
        }
    }
    return $best
}
set far_cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP}} continue
    set box [$inst getBBox]
    set y [$box yMin]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set stretch ""
    foreach candidate [expr {[dict exists $stretches $y] ? [dict get $stretches $y] : {}}] {
        if {$x >= [lindex $candidate 0] && $x <= [lindex $candidate 1]} {
            set stretch $candidate
        }
    }
    if {$stretch eq ""} {
        lappend far_cells [$inst getName]
        continue
    }
    foreach neighbour [list [expr {$y - $row_step}] [expr {$y + $row_step}]] {
        set distances {}
        foreach row [list $y $neighbour] {
            set distance [nearest_tap $row $x {*}$stretch]
            if {$distance >= 0} {
                lappend distances $distance
            }
        }
        if {[llength $distances] == 0 || [tcl::mathfunc::min {*}$distances] > $tap_reach} {
            lappend far_cells [$inst getName]
            break
        }
    }
}
check "taps: every cell within 30 um of a tap along both wells" {[llength $far_cells] == 0} "[llength $far_cells] [lrange $far_cells 0 2]"

# pins: layer, edges, core order and south groups
set widths {}
foreach bterm [$block getBTerms] {
    if {[regexp {^(.*)\[(\d+)\]$} [$bterm getName] -> bus bit]} {
        dict incr widths $bus
    }
}
set sixteenth [expr {[$core dx] / double($core_count)}]
set layer_faults {}
set edge_faults {}
set order_faults {}
set groups {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set edge other
    set x 0
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getName] ne $pin_layer} {
                lappend layer_faults $name
            }
            set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
            if {[$box yMax] == [$die yMax]} {
                set edge north
            } elseif {[$box yMin] == [$die yMin]} {
                set edge south
            }
        }
    }
    if {[string match core_* $name]} {
        if {$edge ne "north"} {
            lappend edge_faults $name
        }
        regexp {^(.*)\[(\d+)\]$} $name -> bus bit
        set core_index [expr {$bit / ([dict get $widths $bus] / $core_count)}]
        set from [expr {[$core xMin] + $core_index * $sixteenth}]
        if {$x < $from || $x > $from + $sixteenth} {
            lappend order_faults $name
        }
        continue
    }
    if {$edge ne "south"} {
        lappend edge_faults $name
        continue
    }
    switch -glob $name {
        clk_* - rst_* - scan_mode { set group clock }
        scan_* { set group test }
        mesh_* { set group egress }
        cfg_* { set group configuration }
        default { set group unknown }
    }
    dict lappend groups $group $x
}
check "pins: all on $pin_layer" {[llength $layer_faults] == 0} [lrange $layer_faults 0 4]
check "pins: core ports north, all others south, none on the short edges" {[llength $edge_faults] == 0} [lrange $edge_faults 0 4]
check "pins: core c in the c-th sixteenth" {[llength $order_faults] == 0} [lrange $order_faults 0 4]
check "pins: every south port in a group" {![dict exists $groups unknown]}
proc span {group} {
    set xs [dict get $::groups $group]
    list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs]
}
check "pins: test west of egress" {[lindex [span test] 1] < [lindex [span egress] 0]}
check "pins: configuration east of egress" {[lindex [span configuration] 0] > [lindex [span egress] 1]}
set centre [expr {([$core xMin] + [$core xMax]) / 2.0}]
check "pins: clock and reset at the centre" {abs([lindex [span clock] 0] - $centre) < $sixteenth && \
    abs([lindex [span clock] 1] - $centre) < $sixteenth}

# Supplies: straps and block pins only on the grid's layers, and the block's supply pins on M9. Shapes
# under 2 um are the pads of via stacks and count as vias.
set least_strap [expr {2 * $dbu}]
set shape_faults {}
set supply_pins {}
foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || max([$box getDX], [$box getDY]) < $least_strap} continue
            set layer [[$box getTechLayer] getName]
            if {$layer ni $supply_layers} {
                lappend shape_faults "[$net getName]:$layer"
            }
        }
    }
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend supply_pins [[$box getTechLayer] getName]
            }
        }
    }
}
check "grid: supply shapes on [join $supply_layers {, }]" {[llength $shape_faults] == 0} [lrange [lsort -unique $shape_faults] 0 4]
check "grid: supply pins on $supply_pin_layer" {[llength $supply_pins] > 0 && [lsort -unique $supply_pins] eq $supply_pin_layer} \
    [lsort -unique $supply_pins]

# no signal wire or pin outside the signal layers
set low [[$tech findLayer $least_signal_layer] getRoutingLevel]
set high [[$tech findLayer $most_signal_layer] getRoutingLevel]
# Read the layers from the DEF's regular nets, since the database gives no list of a wire's shapes.
set wire_faults {}
set def_channel [open $::env(CHECK_DEF)]
set in_nets 0
set net_name ""
while {[gets $def_channel line] >= 0} {
    if {!$in_nets} {
        set in_nets [regexp {^NETS\s+\d+} $line]
        continue
    }
    if {[string match "END NETS*" $line]} break
    regexp {^\s*-\s+(\S+)} $line -> net_name

    # A statement with one point and a via name places a via from its layer to the next one up.
    foreach {match layer_name after} [regexp -all -inline {(?:ROUTED|NEW|FIXED|COVER)\s+(\w+)\s+\([^)]*\)\s*(\S*)} $line] {
        set layer [$tech findLayer $layer_name]
        set is_via [expr {$after ne "" && $after ne "RECT" && $after ne ";" && ![string match (* $after]}]
        set level [expr {$layer eq "NULL" ? -1 : [$layer getRoutingLevel]}]
        if {$is_via ? ($level < $low - 1 || $level > $high - 1) : ($level < $low || $level > $high)} {
            lappend wire_faults $net_name
        }
    }
}
close $def_channel
check "routing: signal wires on $least_signal_layer to $most_signal_layer" {[llength $wire_faults] == 0} [lrange $wire_faults 0 4]

# Repair puts buffers and inverter pairs on chain and enable nets, so the traces below pass through them.
proc repeater_kind {inst} {
    set name [[$inst getMaster] getName]
    if {[string match INV* $name] || [string match CKINV* $name]} {
        return inverter
    }
    if {[string match BUF* $name] || [string match HB* $name]} {
        return buffer
    }
    return ""
}

# list the scan inputs and ports that a net reaches through repeaters
proc reached_from {net} {
    set scan_inputs {}
    set ports {}
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        foreach bterm [$net getBTerms] {
            lappend ports [$bterm getName]
        }
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SI"} {
                lappend scan_inputs $inst
            } elseif {[repeater_kind $inst] ne ""} {
                lappend pending [[$inst findITerm Y] getNet]
            }
        }
    }
    list $scan_inputs $ports
}

# Chains: follow each from scan_in through SI and QN to scan_out.
set on_chain {}
set lengths {}
set chain_faults {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set in_port [$block findBTerm "scan_in\[$chain\]"]
    if {$in_port eq "NULL" || [$in_port getNet] eq "NULL"} {
        lappend chain_faults "$chain:input"
        continue
    }
    set net [$in_port getNet]
    set length 0
    while {1} {
        lassign [reached_from $net] next ports
        if {[llength $next] == 0} {
            if {"scan_out\[$chain\]" ni $ports} {
                lappend chain_faults "$chain:open"
            }
            break
        }
        if {[llength $next] > 1} {
            lappend chain_faults "$chain:fork"
            break
        }
        set inst [lindex $next 0]
        if {[dict exists $on_chain $inst]} {
            lappend chain_faults "$chain:loop"
            break
        }
        dict set on_chain $inst $chain
        incr length
        set net [[$inst findITerm QN] getNet]
        if {$net eq "NULL"} {
            lappend chain_faults "$chain:open"
            break
        }
    }
    lappend lengths $length
}
check "chains: each runs from scan_in to scan_out" {[llength $chain_faults] == 0} [lrange $chain_faults 0 4]
set missing [lmap inst $scan_flops {expr {[dict exists $on_chain $inst] ? [continue] : [$inst getName]}}]
check "chains: every scan flop on a chain" {[llength $scan_flops] > 0 && [llength $missing] == 0} "[llength $scan_flops] flops, [llength $missing] off"
check "chains: balanced" {[llength $lengths] == $scan_chain_count && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] <= 1} \
    "[tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths]"
check "chains: only the two synchronizer flops stay plain" {[llength $other_registers] == 2} [lmap inst $other_registers {$inst getName}]

# Every SE pin must hang on scan_en through repeaters, with an even count of inversions.
set reached {}
set pending [list [[$block findBTerm scan_en] getNet] 0]
while {[llength $pending]} {
    set pending [lassign $pending net inverted]
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
        set inst [$iterm getInst]
        set kind [repeater_kind $inst]
        if {[[$iterm getMTerm] getName] eq "SE"} {
            dict set reached $inst $inverted
        } elseif {$kind ne ""} {
            lappend pending [[$inst findITerm Y] getNet] [expr {$inverted ^ ($kind eq "inverter")}]
        }
    }
}
set enable_faults [lmap inst $scan_flops {expr {[dict exists $reached $inst] && ![dict get $reached $inst] ? [continue] : [$inst getName]}}]
check "chains: every scan flop shifts on scan_en" {[llength $enable_faults] == 0} [lrange $enable_faults 0 4]

# Spare cells, where the settings give a plan: each group complete and tied, none on a function net
# but those that a metal change names in CHECK_SPARES_USED, and every site within reach of a group.
if {[info exists spare_places]} {
    set used_spares {}
    if {[info exists ::env(CHECK_SPARES_USED)] && $::env(CHECK_SPARES_USED) ne ""} {
        set channel [open $::env(CHECK_SPARES_USED)]
        set used_spares [regexp -all -inline {\S+} [read $channel]]
        close $channel
    }
    set group_count [expr {[llength $spare_places] + [llength $spare_units] / 2}]
    set kind_faults {}
    foreach {master_name role} $spare_group {
        set found 0
        for {set group 0} {$group < $group_count} {incr group} {
            set inst [$block findInst [format "%sg%02d_%s" $spare_prefix $group $role]]
            if {$inst ne "NULL" && [[$inst getMaster] getName] eq $master_name} {
                incr found
            }
        }
        if {$found != $group_count} {
            lappend kind_faults "$role:$found"
        }
    }
    check "spares: $group_count groups of [expr {[llength $spare_group] / 2}] cells" \
        {[llength $kind_faults] == 0 && [llength $spares] == $group_count * [llength $spare_group] / 2} \
        "[llength $spares] spares [lrange $kind_faults 0 4]"

    set tie_faults {}
    set function_faults {}
    set used_faults {}
    set centres {}
    for {set group 0} {$group < $group_count} {incr group} {
        set prefix [format "%sg%02d_" $spare_prefix $group]
        set low_net [$block findNet ${prefix}tie]
        set x_sum 0.0
        set y_sum 0.0
        set members 0
        foreach {master_name role} $spare_group {
            set inst [$block findInst $prefix$role]
            if {$inst eq "NULL"} continue
            set box [$inst getBBox]
            set x_sum [expr {$x_sum + ([$box xMin] + [$box xMax]) / 2.0}]
            set y_sum [expr {$y_sum + ([$box yMin] + [$box yMax]) / 2.0}]
            incr members
            set in_use [expr {[$inst getName] in $used_spares}]
            set driving 0
            foreach iterm [$inst getITerms] {
                set mterm [$iterm getMTerm]
                if {[$mterm getSigType] ni {SIGNAL CLOCK}} continue
                set net [$iterm getNet]
                if {[$mterm getIoType] eq "OUTPUT"} {
                    if {$role eq "tie_low"} {
                        if {$net eq "NULL" || $net ne $low_net} {
                            lappend tie_faults [$inst getName]
                        }
                    } elseif {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
                        set driving 1
                    }
                } elseif {!$in_use && [$mterm getName] eq "CLK"} {
                    if {$net eq "NULL" || $net eq $low_net} {
                        lappend tie_faults [$inst getName]/CLK
                    }
                } elseif {!$in_use && ($net eq "NULL" || $net ne $low_net)} {
                    lappend tie_faults [$inst getName]/[$mterm getName]
                }
            }
            if {$driving && !$in_use} {
                lappend function_faults [$inst getName]
            } elseif {$in_use && !$driving} {
                lappend used_faults [$inst getName]
            }
        }
        if {$low_net ne "NULL"} {
            foreach iterm [$low_net getITerms] {
                if {![string match $prefix* [[$iterm getInst] getName]]} {
                    lappend function_faults [[$iterm getInst] getName]
                }
            }
        }
        if {$members} {
            lappend centres [list [expr {$x_sum / $members}] [expr {$y_sum / $members}]]
        }
    }
    check "spares: every unused input on its group's tie, every flip-flop clocked" {[llength $tie_faults] == 0} \
        [lrange $tie_faults 0 4]
    check "spares: none on a function net but [llength $used_spares] in use" {[llength $function_faults] == 0} \
        [lrange $function_faults 0 4]
    check "spares: each one in use drives a net" {[llength $used_faults] == 0} [lrange $used_faults 0 4]

    # Sample each row every 0.54 um, since a group's centre lies within a row of its place.
    set step [expr {round(0.54 * $dbu)}]
    set farthest 0.0
    set farthest_at {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
        for {set x [$box xMin]} {$x <= [$box xMax]} {incr x $step} {
            set nearest Inf
            foreach centre $centres {
                set distance [expr {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1])}]
                if {$distance < $nearest} {
                    set nearest $distance
                }
            }
            if {$nearest > $farthest} {
                set farthest $nearest
                set farthest_at [list [um $x] [um $y]]
            }
        }
    }
    # Each unit's registers, by their centre
    set unit_faults {}
    set unit_farthest 0.0
    source [file join $check_dir .. flow spare_units.tcl]
    foreach {unit prefixes} $spare_units {
        set centre [unit_centre $block $prefixes $spare_prefix]
        if {![llength $centre]} {
            lappend unit_faults "$unit:none"
            continue
        }
        lassign $centre x y
        set nearest Inf
        foreach centre $centres {
            set nearest [expr {min($nearest, abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1]))}]
        }
        set unit_farthest [expr {max($unit_farthest, $nearest)}]
        if {[um $nearest] > $spare_unit_reach} {
            lappend unit_faults "$unit:[format %.1f [um $nearest]]"
        }
    }
    check "spares: every unit within $spare_unit_reach um of a group" {[llength $unit_faults] == 0} \
        "farthest [format %.1f [um $unit_farthest]] um [lrange $unit_faults 0 4]"
    check "spares: every site within $spare_reach um of a group" {[llength $centres] > 0 && [um $farthest] <= $spare_reach} \
        "farthest [format %.1f [um $farthest]] um at ($farthest_at)"
}

puts "$passed passed, $failed failed"
if {$failed} {
    exit 1
}

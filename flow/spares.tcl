# Spare cells

set clock_root [[[$block findInst clock_mux.select_gate] findITerm Y] getNet]
set core [$block getCoreArea]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set group_width 0
foreach {master_name role} $spare_group {
    incr group_width [[[ord::get_db] findMaster $master_name] getWidth]
}

source [file join [file dirname [info script]] spare_units.tcl]

# The macro band with its halo
lassign $macro_halo halo_x halo_y
set band_low Inf
set band_high -Inf
set macro_keepouts {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        set band_low [expr {min($band_low, [$box yMin] - $halo_y * $dbu)}]
        set band_high [expr {max($band_high, [$box yMax] + $halo_y * $dbu)}]
        lappend macro_keepouts [list [expr {[$box xMin] - $halo_x * $dbu}] [expr {[$box xMax] + $halo_x * $dbu}]]
    }
}

# return whether a point of the macro band lies in a channel between two SRAMs' halos
proc in_channel {x} {
    foreach span $::macro_keepouts {
        if {$x >= [lindex $span 0] && $x <= [lindex $span 1]} {
            return 0
        }
    }
    return 1
}

# Find the row nearest a centre where the whole group fits on free sites, clear of taps, macros and
# the groups placed before it
set fixed_boxes {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
        set box [$inst getBBox]
        lappend fixed_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
proc free_place {x y width} {
    set rows [lsort -real -index 0 [lmap row [$::block getRows] {
        list [expr {abs([lindex [$row getOrigin] 1] + [[$row getSite] getHeight] / 2.0 - $y)}] $row
    }]]
    foreach entry [lrange $rows 0 11] {
        set row [lindex $entry 1]
        set box [$row getBBox]
        set blocked {}
        foreach other $::fixed_boxes {
            if {[lindex $other 3] > [$box yMin] && [lindex $other 1] < [$box yMax]} {
                lappend blocked [list [lindex $other 0] [lindex $other 2]]
            }
        }
        set start [expr {[$box xMin] + round(($x - $width / 2.0 - [$box xMin]) / $::site_width) * $::site_width}]
        for {set step 0} {$step < 400} {incr step} {
            set left [expr {$start + (($step % 2) ? 1 : -1) * (($step + 1) / 2) * $::site_width}]
            if {$left < [$box xMin] || $left + $width > [$box xMax]} continue
            set clear 1
            foreach span $blocked {
                if {[lindex $span 1] > $left && [lindex $span 0] < $left + $width} {
                    set clear 0
                    break
                }
            }
            if {$clear} {
                return [list $left [$box yMin] [$row getOrient]]
            }
        }
    }
    error "no free row for a spare group near [expr {$x / $::dbu}] [expr {$y / $::dbu}] um"
}

# Group centres: the regular places, then one beside each unit
set centres [lmap place $spare_places {
    list [expr {[$core xMin] + [lindex $place 0] * $dbu}] [expr {[$core yMin] + [lindex $place 1] * $dbu}]
}]
foreach {unit prefixes} $spare_units {
    set centre [unit_centre $block $prefixes $spare_prefix]
    if {![llength $centre]} {
        error "no registers start with $prefixes"
    }
    lassign $centre x y
    set keep_in_channel [expr {[info exists spare_units_in_channels] && [in_channel $x]}]
    if {$y > $band_low && $y < $band_high && !$keep_in_channel} {
        set y [expr {$y - $band_low < $band_high - $y ? $band_low - $dbu : $band_high + $dbu}]
    }
    lappend centres [list $x $y]
}

set spare_count 0
set group 0
foreach centre $centres {
    set prefix [format "%sg%02d_" $spare_prefix $group]
    lassign [free_place {*}$centre $group_width] x y orient
    set low_net [odb::dbNet_create $block ${prefix}tie]
    foreach {master_name role} $spare_group {
        set master [[ord::get_db] findMaster $master_name]
        set inst [odb::dbInst_create $block $master $prefix$role]
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        incr x [$master getWidth]
        incr spare_count

        # Tie every input low and clock the flip-flop from the root
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] ni {SIGNAL CLOCK}} continue
            if {[$mterm getIoType] eq "INPUT"} {
                if {[$mterm getName] eq "CLK"} {
                    $iterm connect $clock_root
                } else {
                    $iterm connect $low_net
                }
            } elseif {$role eq "tie_low"} {
                $iterm connect $low_net
            }
        }

        # The tree builder refuses a kept flip-flop, and no repair times one that drives nothing.
        if {$role ne "flop"} {
            $inst setDoNotTouch 1
        }
    }
    $low_net setDoNotTouch 1
    lappend fixed_boxes [list [expr {$x - $group_width}] $y $x [expr {$y + [[[lindex [$block getRows] 0] getSite] getHeight]}]]
    incr group
}
puts "Spares: $spare_count cells in $group groups"

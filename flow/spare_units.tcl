# Spare unit centres

# return the centre of the registers whose names start with one of the prefixes, spares left out
proc unit_centre {block prefixes spare_prefix} {
    set x 0.0
    set y 0.0
    set count 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isSequential] || [string match $spare_prefix* [$inst getName]]} continue
        set name [string map {\\ {}} [$inst getName]]
        foreach prefix $prefixes {
            if {[string first $prefix $name] == 0} {
                set box [$inst getBBox]
                set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
                set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
                incr count
                break
            }
        }
    }
    if {!$count} {
        return {}
    }
    return [list [expr {$x / $count}] [expr {$y / $count}]]
}

# Rev B1 metal change: 14 mesh credits

# find a register by its RTL name, as synthesis named it
proc register {name} {
    foreach inst [$::block getInsts] {
        if {[string first "$name\$" [string map {\\ {}} [$inst getName]]] == 0} {
            return $inst
        }
    }
    error "no register $name"
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "[$inst getName]/$pin is open"
    }
    return $net
}

# Take the nearest spare group with every role free, and mark those roles used
proc take_spares {inst roles} {
    set location [$inst getLocation]
    set best ""
    set best_distance Inf
    for {set group 0} {[$::block findInst [format "%sg%02d_tie_low" $::spare_prefix $group]] ne "NULL"} {incr group} {
        set prefix [format "%sg%02d_" $::spare_prefix $group]
        set free 1
        foreach role $roles {
            if {"$prefix$role" in $::eco_spare_names} {
                set free 0
            }
        }
        if {!$free} continue
        set place [[$::block findInst ${prefix}tie_low] getLocation]
        set distance [expr {abs([lindex $place 0] - [lindex $location 0]) + abs([lindex $place 1] - [lindex $location 1])}]
        if {$distance < $best_distance} {
            set best $prefix
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "no spare group has [join $roles {, }] free"
    }
    set cells {}
    foreach role $roles {
        lappend ::eco_spare_names $best$role
        lappend ::eco_spares [$::block findInst $best$role]
        lappend cells [$::block findInst $best$role]
    }
    puts [format "Metal change: %s from %s, %.1f um from %s" [join $roles {, }] [string trimright $best _] \
        [expr {$best_distance / double($::dbu)}] [$inst getName]]
    return $cells
}

# Move a spare's pin from its tie to a net
proc wire {cell pin net} {
    set iterm [$cell findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        $old setDoNotTouch 0
        $iterm disconnect
        lappend ::eco_nets $old
    }
    $iterm connect $net
    lappend ::eco_nets $net
}

proc new_net {name} {
    set net [odb::dbNet_create $::block $name]
    lappend ::eco_nets $net
    return $net
}

# Move a register's data pin onto a new net, and return the old one
proc cut_data {inst name} {
    set iterm [$inst findITerm D]
    set old [$iterm getNet]
    $iterm disconnect
    lappend ::eco_nets $old
    set net [new_net $name]
    $iterm connect $net
    return $old
}

set eco_spare_names {}
foreach cell [$block getInsts] {
    if {[string match $spare_prefix* [$cell getName]]} {
        $cell setDoNotTouch 0
    }
}

# Credit counter bit 1 resets to 1: data | reset, where the data already holds !reset & next
set counter_bit [register {egress.credits[1]}]
set reset_net [pin_net [register egress.pin_reset] D]
lassign [take_spares $counter_bit {nor_0 inv_0}] nor inverter
set old_data [cut_data $counter_bit eco_credits_1_data]
set nor_net [new_net eco_credits_1_nor]
wire $nor A $old_data
wire $nor B $reset_net
wire $nor Y $nor_net
wire $inverter A $nor_net
wire $inverter Y [pin_net $counter_bit D]

# Response value bit 5 is set by a response to PARAMS with status DONE. A DONE response has a known
# address, and of those only 0x4 has bit 2 set and bits 3 and 6 clear.
set value_bit [register {configuration.response_value[5]}]
set status_1 [pin_net [register {configuration.response_header[27]}] D]
set status_0 [pin_net [register {configuration.response_header[26]}] D]
set address_6 [pin_net [register {configuration.response_header[6]}] D]
set address_3 [pin_net [register {configuration.response_header[3]}] D]
set address_2 [pin_net [register {configuration.response_header[2]}] D]
lassign [take_spares $value_bit {nor_0 nor_1 nand_0 inv_0 inv_1 aoi21}] done_nor address_nor params_nand \
    params_inverter value_inverter value_aoi
set old_data [cut_data $value_bit eco_value_5_data]
foreach {name} {done address params_n params value_n} {
    set net_$name [new_net eco_value_5_$name]
}
wire $done_nor A $status_1
wire $done_nor B $status_0
wire $done_nor Y $net_done
wire $address_nor A $address_6
wire $address_nor B $address_3
wire $address_nor Y $net_address
wire $params_nand A $net_done
wire $params_nand B $net_address
wire $params_nand Y $net_params_n
wire $params_inverter A $net_params_n
wire $params_inverter Y $net_params
wire $value_aoi A1 $address_2
wire $value_aoi A2 $net_params
wire $value_aoi B $old_data
wire $value_aoi Y $net_value_n
wire $value_inverter A $net_value_n
wire $value_inverter Y [pin_net $value_bit D]

# Keep the spares from later repairs again
foreach cell [$block getInsts] {
    if {[string match $spare_prefix* [$cell getName]] && ![string match *_flop [$cell getName]]} {
        $cell setDoNotTouch 1
    }
}

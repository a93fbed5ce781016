# Scan flip-flop swap

# list the signal pins of one direction
proc signal_pins {inst direction} {
    set found {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
        if {[[$iterm getMTerm] getIoType] eq $direction} {
            lappend found $iterm
        }
    }
    return $found
}

# Follow a net through buffers and inverters to the flip-flops whose D it reaches.
proc flops_behind {net} {
    set found {}
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending current]
        foreach iterm [$current getITerms] {
            if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
            set inst [$iterm getInst]
            if {[[$inst getMaster] isSequential]} {
                if {[[$iterm getMTerm] getName] eq "D"} {
                    lappend found $inst
                }
                continue
            }
            set inputs [signal_pins $inst INPUT]
            set outputs [signal_pins $inst OUTPUT]
            if {[llength $inputs] == 1 && [llength $outputs] == 1} {
                lappend pending [[lindex $outputs 0] getNet]
            }
        }
    }
    return $found
}

# find the reset synchronizer by tracing the reset input
set reset_net [[$block findBTerm rst_core_n] getNet]
set first_stage [flops_behind $reset_net]
if {[llength $first_stage] != 1} {
    error "rst_core_n reaches [llength $first_stage] flip-flops, expected the synchronizer's first stage alone"
}
set second_stage [flops_behind [[[lindex $first_stage 0] findITerm QN] getNet]]
if {[llength $second_stage] != 1} {
    error "the synchronizer's first stage reaches [llength $second_stage] flip-flops, expected one"
}
set synchronizer_flops [concat $first_stage $second_stage]
puts "Reset synchronizer kept off the chains: [lmap inst $synchronizer_flops {$inst getName}]"

# list the flip-flops to swap and refuse any other register
set plain_flops {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock]} continue
    if {$inst in $synchronizer_flops} continue
    set name [$master getName]
    if {[string match $plain_flop_pattern $name]} {
        lappend plain_flops $inst
    } elseif {![string match ICG* $name]} {
        error "register [$inst getName] is a $name, which has no scan twin here"
    }
}

# Swap each for the scan flop of its own threshold flavour, with SE on scan_en and SI on its own D net until
# the chains are stitched, so that no input floats and the first placement sees no false pull.
set scan_enable_net [[$block findBTerm scan_en] getNet]
set db [ord::get_db]
set swapped_by_vt {}
foreach inst $plain_flops {
    set tag [lindex [split [[$inst getMaster] getName] _] end]
    set scan_cell [$db findMaster $scan_master$tag]
    if {$scan_cell eq "NULL"} {
        error "no scan flop $scan_master$tag"
    }
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $scan_cell $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_flop findITerm $pin] connect $net
        }
    }
    [$scan_flop findITerm SE] connect $scan_enable_net
    [$scan_flop findITerm SI] connect [dict get $nets D]
    dict incr swapped_by_vt $tag
}
puts "Scan flops swapped: [llength $plain_flops] ($swapped_by_vt)"

# Clock tree stage

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/corners.tcl

# list the input pins on a net, and the output pin of a cell
proc net_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getIoType] eq "INPUT"} {
            lappend loads $iterm
        }
    }
    return $loads
}
proc output_pin {inst} {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "SIGNAL" && [[$iterm getMTerm] getIoType] eq "OUTPUT"} {
            return $iterm
        }
    }
    error "[$inst getName] has no output"
}

# Find the clock mux, the first cell that both clock ports reach through buffers and inverters.
set buffer_pattern {^(BUF|HB|INV|CKINV)}
set reached {}
foreach port $clock_ports {
    set pending [list [[$block findBTerm $port] getNet]]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        foreach iterm [net_loads $net] {
            set inst [$iterm getInst]
            dict lappend reached $inst $port
            if {[regexp $buffer_pattern [[$inst getMaster] getName]]} {
                lappend pending [[output_pin $inst] getNet]
            }
        }
    }
}
set muxes [dict keys [dict filter $reached script {inst ports} {
    expr {[llength [lsort -unique $ports]] == [llength $clock_ports]}
}]]
if {[llength $muxes] != 1} {
    error "expected one cell where [join $clock_ports { and }] meet, found [llength $muxes]"
}
set clock_mux [lindex $muxes 0]
set root_net [[output_pin $clock_mux] getNet]
puts "Clock root: [$root_net getName] at [[$clock_mux getMaster] getName] [$clock_mux getName]"

# find the clock gates that drive SRAM clock pins
set sram_gates {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [[$iterm getMTerm] getIoType] ne "INPUT"} continue
        foreach driver [$net getITerms] {
            set gate [$driver getInst]
            if {[[$driver getMTerm] getIoType] eq "OUTPUT" && [string match $clock_gate_pattern [[$gate getMaster] getName]]} {
                dict set sram_gates $gate [list $inst [[$iterm getMTerm] getName]]
            }
        }
    }
}
if {[dict size $sram_gates] != 2 * $bank_count} {
    error "found [dict size $sram_gates] SRAM clock gates, expected [expr {2 * $bank_count}]"
}

# Put a buffer between each signal port and the logic, because sign-off wants a buffer or a pad at each
# port that switches. An input gets one unless only buffers or inverters read it, and an output unless a
# buffer or inverter drives it alone. Flip-flops count as logic here, so the reset pin and the chains'
# last flip-flops, which also feed the function, get one too. Timing repair would take the buffers out
# again, as it did on the reset pin in run r02, so they are kept from it.
proc is_buffer {master} {
    regexp {^(BUF|HB|INV)} [$master getName]
}
set port_buffer_count 0
set port_buffer_master [[ord::get_db] findMaster $port_buffer]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL" || [$bterm getName] in $clock_ports} continue
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    set name [regsub -all {\W} [$bterm getName] _]
    if {[$bterm getIoType] eq "INPUT"} {
        set meets_logic 0
        foreach iterm [net_loads $net] {
            if {![is_buffer [[$iterm getInst] getMaster]]} {
                set meets_logic 1
            }
        }
        if {$meets_logic} {
            insert_buffer -net [$net getName] -buffer_cell $port_buffer -buffer_name ${name}_port -net_name ${name}_port_net
            foreach iterm [$net getITerms] {
                [$iterm getInst] setDoNotTouch 1
            }
            incr port_buffer_count
        }
    } elseif {[$bterm getIoType] eq "OUTPUT"} {
        set driven_alone [expr {[llength [$net getITerms]] == 1}]
        set driver_is_buffer 0
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getIoType] eq "OUTPUT" && [is_buffer [[$iterm getInst] getMaster]]} {
                set driver_is_buffer 1
            }
        }
        if {$driven_alone && $driver_is_buffer} continue

        # Move the port onto a net of its own behind a new buffer placed at the port. The port's net keeps
        # the port's name, so that the netlist, the parasitics and the constraints agree on it, and no net
        # takes the name of an instance, which a netlist can't hold.
        set buffer [odb::dbInst_create $block $port_buffer_master ${name}_port]
        if {[$net getName] eq [$bterm getName]} {
            $net rename ${name}_driver
            set port_net [odb::dbNet_create $block [$bterm getName]]
        } else {
            set port_net [odb::dbNet_create $block ${name}_port_net]
        }
        $bterm disconnect
        $bterm connect $port_net
        foreach iterm [$buffer getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] ne "SIGNAL"} continue
            if {[$mterm getIoType] eq "INPUT"} {
                $iterm connect $net
            } else {
                $iterm connect $port_net
            }
        }
        set pin_box [[lindex [$bterm getBPins] 0] getBBox]
        set core [$block getCoreArea]
        set y [expr {max([$core yMin], min([$pin_box yMin], [$core yMax] - [[$buffer getMaster] getHeight]))}]
        $buffer setLocation [$pin_box xMin] $y
        $buffer setPlacementStatus PLACED
        $buffer setDoNotTouch 1
        incr port_buffer_count
    }
}
puts "Port buffers: $port_buffer_count"

# Move the SRAM clock gates off the root onto a net of their own, so that the builder neither balances the
# SRAMs with the registers nor puts them on a macro tree. The gates are sized up because an ICGx1 takes
# about 180 ps at the slow corner to drive an SRAM clock pin.
set sram_root_buffer [odb::dbInst_create $block [[ord::get_db] findMaster $sram_clock_root_buffer] sram_clock_root]
set sram_net [odb::dbNet_create $block sram_clock]
$sram_net setSigType CLOCK
[output_pin $sram_root_buffer] connect $sram_net
set sram_gate_cell [[ord::get_db] findMaster $sram_gate_master]
dict for {gate sram} $sram_gates {
    set clock_pin [$gate findITerm CLK]
    if {[$clock_pin getNet] ne $root_net} {
        error "SRAM clock gate [$gate getName] is not on the clock root"
    }
    $clock_pin disconnect
    $clock_pin connect $sram_net
    $gate swapMaster $sram_gate_cell
}
$sram_root_buffer setLocation {*}[$clock_mux getLocation]
$sram_root_buffer setPlacementStatus PLACED
detailed_placement

# Build the register tree from the clock ports through the mux. A list of nets would leave the gated
# branches unbalanced.
set_wire_rc -clock -layer $clock_wire_layer
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -max_skew $clock_skew_limit \
    -max_slew $clock_slew_target -apply_ndr $clock_ndr
report_cts -out_file [file join $stage_dir cts.rpt]

# Hang the SRAM net on the clock root and give it a tree of its own. Its fast cells leave the SRAM clock
# pins ahead of the registers, which saves a hold buffer chain on each SRAM input.
foreach iterm [$sram_root_buffer getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "SIGNAL" && [[$iterm getMTerm] getIoType] eq "INPUT"} {
        set sram_root_input $iterm
    }
}
$sram_root_input connect $root_net
clock_tree_synthesis -clk_nets [$sram_net getName] -root_buf $sram_clock_root_buffer -buf_list $sram_clock_buffers \
    -max_skew $clock_skew_limit -max_slew $clock_slew_target -apply_ndr $clock_ndr
report_cts -out_file [file join $stage_dir sram_cts.rpt]

# Time the trees with propagated clocks, and the ports at the mean register arrival.
set ::clock_tree_built 1
read_sdc $::env(DESIGN_SDC)
estimate_parasitics -placement

# return the arrival of a rising clock edge at a pin, midway between early and late, at one corner
proc clock_midpoint {pin corner} {
    expr {[tcl::mathop::+ {*}[clock_arrival $pin $corner clk_core]] / 2.0}
}

# return how far the SRAM clock pins lie ahead of the registers, on average, at one corner
proc sram_lead {corner} {
    set register_mean [mean_clock_arrival clk_core $corner]
    set arrivals {}
    dict for {gate sram} $::sram_gates {
        lassign $sram macro pin_name
        lappend arrivals [clock_midpoint [get_pins [$macro getName]/$pin_name] $corner]
    }
    expr {$register_mean - [tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}
}

# Move the SRAM tree's input down the register tree, one buffer near its own place at a time, while that
# brings the lead at the slow corner nearer to the target, and take back the first move that does not.
lassign [$sram_root_input getAvgXY] found root_x root_y
set reach [expr {$sram_tap_reach * $dbu}]
set lead [sram_lead slow]
puts [format "SRAM clock lead from %s: %.1f ps" [[$sram_root_input getNet] getName] $lead]
while {1} {
    set here [$sram_root_input getNet]
    set next ""
    foreach iterm [net_loads $here] {
        set inst [$iterm getInst]
        if {$inst eq $sram_root_buffer || ![regexp $buffer_pattern [[$inst getMaster] getName]]} continue
        lassign [$iterm getAvgXY] found x y
        set distance [expr {abs($x - $root_x) + abs($y - $root_y)}]
        if {$distance <= $reach && ($next eq "" || $distance < [lindex $next 1])} {
            set next [list [[output_pin $inst] getNet] $distance]
        }
    }
    if {$next eq ""} break
    set net [lindex $next 0]
    $sram_root_input disconnect
    $sram_root_input connect $net
    estimate_parasitics -placement
    set moved_lead [sram_lead slow]
    puts [format "SRAM clock lead from %s: %.1f ps" [$net getName] $moved_lead]
    if {abs($moved_lead - $sram_clock_lead) >= abs($lead - $sram_clock_lead)} {
        $sram_root_input disconnect
        $sram_root_input connect $here
        estimate_parasitics -placement
        puts [format "SRAM clock tree stays on %s" [$here getName]]
        break
    }
    set lead $moved_lead
}

# Repair setup, the slew and load limits that setup repair leaves, then hold, at all corners. Hold repair
# may use the kit's delay cells, which give several buffers' delay in one cell, because about 1,500 port
# inputs need some 60 ps each at the fast corner.
repair_timing -setup {*}$setup_repair_options
repair_design
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_cells
detailed_placement
check_placement -verbose -report_file_name [file join $stage_dir placement_faults.rpt]
global_connect
estimate_parasitics -placement
source $flow_dir/cts_report.tcl

run_hook cts
stage_done cts

# Floorplan from an earlier revision

source [file join [file dirname [info script]] setup.tcl]

# Note the parts that must carry over: outline, rows, pins, macros, taps and the grid's wires.
proc fixed_parts {} {
    set parts [list die [[$::block getDieArea] ll] [[$::block getDieArea] ur] \
        core [[$::block getCoreArea] ll] [[$::block getCoreArea] ur] rows [llength [$::block getRows]]]
    foreach bterm [$::block getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend parts [$bterm getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
            }
        }
    }
    foreach inst [$::block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
            lappend parts [$inst getName] [$master getName] [$inst getOrient] [$inst getLocation] [$inst getPlacementStatus]
        }
    }
    foreach net {VDD VSS} {
        foreach swire [[$::block findNet $net] getSWires] {
            foreach box [$swire getWires] {
                lappend parts $net [$box xMin] [$box yMin] [$box xMax] [$box yMax]
            }
        }
    }
    return $parts
}
set start_parts [fixed_parts]
set start_cells [llength [$block getInsts]]

# Take on the new netlist. Cells of the start that the new netlist keeps stay, and the rest go.
set ::netlist_taken 0
run_hook netlist
if {!$::netlist_taken} {
    error "no hook took on the netlist $::env(DESIGN_NETLIST)"
}

# swap in the scan flops and join the new cells to the supplies
source $flow_dir/scan_swap.tcl
global_connect

# The start's outline, rows, pins, macros, taps and grid must come through unchanged.
if {[fixed_parts] ne $start_parts} {
    error "the outline, pins, macros, taps or grid differ from the start's"
}
puts [format "Reused floorplan: %d fixed items kept, %d cells before and %d after the new netlist" \
    [expr {[llength $start_parts] / 2}] $start_cells [llength [$block getInsts]]]
foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning -error_file [file join $stage_dir $net.power_grid.rpt]
}

run_hook floorplan
stage_done floorplan

# Placement stage

source [file join [file dirname [info script]] setup.tcl]

# Hold SLVT back for timing repair after the clock tree, so that it goes only where a path still fails.
set_dont_use [get_lib_cells *_ASAP7_75t_SL]

# The bank logic is left free. Fences that held each bank's arbiter, mux and write register in the half
# channel before its SRAM cost 200 to 340 ps of worst slack and 2.5 to 23 times the global route
# overflow on the first full netlist, because the crossbar pulls that logic to the middle of the strip.

# Place globally with timing and room for routes, then stitch the chains by location. Without room for
# routes the global route after the clock tree overflowed by 685 tracks at no reserve, with it by 49.
global_placement -timing_driven -routability_driven -density $place_density
source $flow_dir/scan_stitch.tcl

# Rev B's spare cells stand outside the chains and ahead of the repairs.
if {[info exists spare_places]} {
    source $flow_dir/spares.tcl
}

# repair slew, load and fanout, scan_en's tree among them
estimate_parasitics -placement
repair_design

# legalize
detailed_placement
optimize_mirroring
check_placement -verbose -report_file_name [file join $stage_dir placement_faults.rpt]

# join the new cells to the supplies and check the grid
global_connect
foreach net {VDD VSS} {
    check_power_grid -net $net -error_file [file join $stage_dir $net.power_grid.rpt]
}

# time the placed design at the slow corner
estimate_parasitics -placement
source $flow_dir/place_report.tcl

run_hook place
# leave the taps out of the netlist for equivalence, since they carry no logic and have no timing view
write_verilog -remove_cells [list $tap_master] [stage_file place.v]
stage_done place

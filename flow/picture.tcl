# Layout pictures

source [file join [file dirname [info script]] settings.tcl]

# read the layout
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach tag $vt_tags {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
read_lef $platform_dir/lef/$macro_master.lef
read_def $::env(PICTURE_DEF)
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]

# Load the router's gcell usage into the grid that the congestion heat map reads.
if {[info exists ::env(PICTURE_CONGESTION)]} {
    set grid [$block getGCellGrid]
    if {$grid eq "NULL"} {
        set grid [odb::dbGCellGrid_create $block]
    }
    set table [open $::env(PICTURE_CONGESTION)]
    while {[gets $table line] >= 0} {
        set fields [split $line \t]
        switch -glob -- [lindex $fields 0] {
            "#*" - layer {}
            grid_x {
                set xs [split [lindex $fields 1] ,]
                $grid addGridPatternX [lindex $xs 0] [llength $xs] [expr {[lindex $xs 1] - [lindex $xs 0]}]
            }
            grid_y {
                set ys [split [lindex $fields 1] ,]
                $grid addGridPatternY [lindex $ys 0] [llength $ys] [expr {[lindex $ys 1] - [lindex $ys 0]}]
            }
            default {
                lassign $fields name column row capacity usage
                set layer [[ord::get_db_tech] findLayer $name]
                $grid setCapacity $layer $column $row $capacity
                $grid setUsage $layer $column $row $usage
            }
        }
    }
    close $table
    gui::set_display_controls "Layers/*" visible false
    gui::set_display_controls "Instances/StdCells/*" visible false
    gui::set_display_controls "Heat Maps/Routing Congestion" visible true
    gui::set_heatmap Routing rebuild
    save_image -area $area -width 2400 $::env(PICTURE_CONGESTION_PNG)
    puts "Wrote $::env(PICTURE_CONGESTION_PNG)"
    gui::set_display_controls "Heat Maps/Routing Congestion" visible false
    gui::set_display_controls "Instances/StdCells/*" visible true
}

# Show the cells without the power grid, each band in its own colour, and the signal wires of a routed
# layout where PICTURE_WIRES asks for them.
if {![info exists ::env(PICTURE_WIRES)]} {
    gui::set_display_controls "Layers/*" visible false
}
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
set colour 0
foreach pattern [concat $north_patterns $channel_patterns] {
    select -type Inst -name $pattern -highlight $colour
    incr colour
}
save_image -area $area -width 2400 $::env(PICTURE_PNG)
puts "Wrote $::env(PICTURE_PNG)"

# 8-slot derivative settings

# Rev B's margins and spare group
source [file join [file dirname [info script]] revb.tcl]

# outline
# Rev A's width, so that every pin keeps its x position. The trial layout's routed cells, taps and macros
# took 16,371.5 um2, which fill 44% of 331 rows at that width.
set core_sites $frozen_sites
set frozen_rows 331

# spare cells
# Rows at rev B's distances from the macro band, whose halo spans 12.96 to 43.12 um in this outline:
# 4.14 um below it, 11.2 um above it, and 11.16 um below the core's upper edge.
set spare_places {}
for {set column 0} {$column < 16} {incr column} {
    set x [expr {13 + 26 * $column}]
    lappend spare_places [list $x 8.82] [list $x 54.32] [list $x 78.21]
}

# A unit whose registers straddle the macro band has its centre in a channel, up to 15 um from the band's
# edge, which left the scheduler's group 16.9 um away in the first layout. Such a group stands in the
# channel, at the centre.
set spare_units_in_channels 1

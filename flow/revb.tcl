# Rev B settings

# timing repair
# Rev B's base is released ahead of its metal, so its layout is closed with the grade's margins.
set setup_margin 10

# spare cells
# One group, west to east in one row. Its gates and ties are kept from the repairs.
set spare_group {
    TIELOx1_ASAP7_75t_L tie_low
    TIEHIx1_ASAP7_75t_L tie_high
    INVx2_ASAP7_75t_L inv_0
    INVx2_ASAP7_75t_L inv_1
    BUFx2_ASAP7_75t_L buf_0
    BUFx2_ASAP7_75t_L buf_1
    BUFx4f_ASAP7_75t_L buf_2
    NAND2x1_ASAP7_75t_L nand_0
    NAND2x1_ASAP7_75t_L nand_1
    NOR2x1_ASAP7_75t_L nor_0
    NOR2x1_ASAP7_75t_L nor_1
    AOI21x1_ASAP7_75t_L aoi21
    OAI21x1_ASAP7_75t_L oai21
    AOI22x1_ASAP7_75t_L aoi22
    OAI22x1_ASAP7_75t_L oai22
    XOR2x1_ASAP7_75t_L xor
    XNOR2x1_ASAP7_75t_L xnor
    AO22x1_ASAP7_75t_L mux
    HB4xp67_ASAP7_75t_L hold_0
    HB4xp67_ASAP7_75t_L hold_1
    SDFHx1_ASAP7_75t_L flop
}
set spare_prefix spare_

# Group centres in um from the core's lower left corner: two north rows and one south row, on a
# core's width.
set spare_places {}
for {set column 0} {$column < 16} {incr column} {
    set x [expr {13 + 26 * $column}]
    lappend spare_places [list $x 4.5] [list $x 50] [list $x 72]
}

# One more group beside each unit where a late change is most likely, at the centre of its registers
# after global placement, moved out of the macro band to its nearer edge. A unit is named by the
# prefixes of its registers.
set spare_units {configuration configuration. scheduler {egress.credits egress.schedule}}
for {set core 0} {$core < 16} {incr core} {
    lappend spare_units tracker_$core "cores\[$core\].tracker."
}

# largest distance from a site to a group's centre, and from a unit's centre to a group's, in um
set spare_reach 36
set spare_unit_reach 16

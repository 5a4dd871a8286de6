# ------------------------------------------------------------------------
# macro_pin_access.tcl : macro pins moved onto the M4 tracks
# ------------------------------------------------------------------------

# The fakeram pins are 24 nm squares on M4. Ways whose pin rows miss the M4
# tracks are reached only by vias from M5, which land on the macro's own M4
# obstruction where an M5 track runs along the pin edge, and detailed
# routing then stops (DRT-0255). Each such macro moves down onto the track
# below, 42 nm for the south-east ways. This runs after pins.tcl, so the
# port windows, which follow the macro edges, keep their positions.

set block [ord::get_db_block]

set m4_origin ""
foreach grid [$block getTrackGrids] {
    if {[[$grid getTechLayer] getName] eq "M4"} {
        lassign [$grid getGridPatternY 0] m4_origin count m4_step
    }
}
if {$m4_origin eq ""} {
    utl::error FLW 904 "No horizontal tracks on M4"
}

foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} continue
    set pin [[$inst findITerm clk] getBBox]
    set offset [expr {(([$pin yMin] + [$pin yMax]) / 2 - $m4_origin) % $m4_step}]
    if {$offset == 0} continue

    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation $x [expr {$y - $offset}]
    $inst setPlacementStatus FIRM
    utl::info FLW 905 "[$inst getName] moved down by $offset dbu onto the M4 tracks"
}

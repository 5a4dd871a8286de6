# ------------------------------------------------------------------------
# macro_in_notch.tcl : bad floorplan with a TLB way in the notch
# ------------------------------------------------------------------------

# Copies the placed database from GOOD_ODB to BAD_ODB with way 3 moved into
# the north-east quarter, which check_floorplan.tcl must reject.

read_db $::env(GOOD_ODB)
set block [ord::get_db_block]
set die   [$block getDieArea]

set moved ""
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK" && [regexp {g_way\\?\[3\\?\]} [$inst getName]]} {
        set moved $inst
    }
}
if {$moved eq ""} {
    puts "macro_in_notch: no instance of way 3 found"
    exit 1
}

$moved setPlacementStatus PLACED
$moved setLocation [expr {[$die xMax] * 3 / 4}] [expr {[$die yMax] * 5 / 8}]
$moved setPlacementStatus FIRM
puts "macro_in_notch: moved [$moved getName] to [$moved getLocation]"

write_db $::env(BAD_ODB)

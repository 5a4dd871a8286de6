# ------------------------------------------------------------------------
# final_pin_moved.tcl : bad final floorplan with one pin a track off
# ------------------------------------------------------------------------

# Copies GOOD_ODB to BAD_ODB with the west pin ch_req_valid moved one track
# of its layer north, which final_floorplan_check.tcl must reject on that
# pin alone.

set name ch_req_valid

set db [odb::dbDatabase_create]
odb::read_db $db $::env(GOOD_ODB)
set block [[$db getChip] getBlock]

set bterm [$block findBTerm $name]
if {$bterm eq "NULL" || [llength [$bterm getBPins]] != 1} {
    puts "final_pin_moved: no single pin for $name"
    exit 1
}

set bpin   [lindex [$bterm getBPins] 0]
set box    [lindex [$bpin getBoxes] 0]
set layer  [$box getTechLayer]
set status [$bpin getPlacementStatus]
set step   [$layer getPitch]
set shape  [list [$box xMin] [expr {[$box yMin] + $step}] [$box xMax] [expr {[$box yMax] + $step}]]

odb::dbBPin_destroy $bpin
set moved [odb::dbBPin_create $bterm]
odb::dbBox_create $moved $layer {*}$shape
$moved setPlacementStatus $status
puts "final_pin_moved: $name on [$layer getName] moved $step dbu north to $shape"

odb::write_db $db $::env(BAD_ODB)

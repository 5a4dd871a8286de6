# ------------------------------------------------------------------------
# route_check_damage.tcl : a copy of a routed block with one M4 wire
# added 12 nm from another net's M4 wire, for the route check's own test
# ------------------------------------------------------------------------

# Reads DAMAGE_IN and writes DAMAGE_OUT. The first net, in database order,
# with a horizontal M4 segment of 1 um or more is the victim; the added
# wire belongs to the next signal net with a wire, runs along the middle
# 0.5 um of that segment with its centre 36 nm above the segment's (M4 is
# 24 nm wide and wants 24 nm of space), and joins nothing. Prints the two
# nets' names and the added wire's place.

read_db $::env(DAMAGE_IN)
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set m4    [$tech findLayer M4]
set dbu   [$tech getDbUnitsPerMicron]

set victim ""
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    set pitr [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set pshape [odb::dbWirePathShape]
    $pitr begin [$net getWire]
    while {$victim eq "" && [$pitr getNextPath $path]} {
        while {[$pitr getNextShape $pshape]} {
            set shape [odb::dbWirePathShape_shape_get $pshape]
            if {[$shape isVia] || [$shape getTechLayer] ne $m4} continue
            if {[$shape xMax] - [$shape xMin] >= $dbu} {
                set victim $net
                set segment [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
                break
            }
        }
    }
    if {$victim ne ""} break
}
if {$victim eq ""} { error "no net with an M4 segment of 1 um" }

set aggressor ""
set seen 0
foreach net [$block getNets] {
    if {$net eq $victim} { set seen 1; continue }
    if {$seen && ![$net isSpecial] && [$net getWire] ne "NULL"} { set aggressor $net; break }
}
if {$aggressor eq ""} { error "no second net with a wire" }

lassign $segment x1 y1 x2 y2
set y  [expr {($y1 + $y2) / 2 + round(0.036 * $dbu)}]
set xm [expr {($x1 + $x2) / 2}]
set half [expr {round(0.25 * $dbu)}]
set encoder [odb::dbWireEncoder]
$encoder append [$aggressor getWire]
$encoder newPath $m4 ROUTED
$encoder addPoint [expr {$xm - $half}] $y
$encoder addPoint [expr {$xm + $half}] $y
$encoder end
puts "DAMAGE victim [$victim getName] aggressor [$aggressor getName] M4 y [expr {double($y) / $dbu}] x [expr {double($xm - $half) / $dbu}] to [expr {double($xm + $half) / $dbu}]"
write_db $::env(DAMAGE_OUT)

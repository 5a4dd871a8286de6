# ------------------------------------------------------------------------
# integration_utilization.tcl : standard-cell utilization over the L core
# ------------------------------------------------------------------------

if {![info exists ::env(FIGURES_ODB)] || ![file exists $::env(FIGURES_ODB)]} {
    puts "FAIL setup: FIGURES_ODB names no database"
    exit 2
}
read_db $::env(FIGURES_ODB)
set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

# The floorplan check's rule: fill and decap are left out, taps, tree and
# repair buffers are counted
set cell_area  0.0
set macro_area 0.0
set cells      0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    if {[$master getType] eq "BLOCK"} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] ne "CORE_SPACER" && ![string match DECAP* [$master getName]]} {
        set cell_area [expr {$cell_area + $area}]
        incr cells
    }
}

set core_area 0.0
set points [[$block getCoreAreaPolygon] getPoints]
set count [$points size]
for {set index 0} {$index < $count} {incr index} {
    set here [$points get $index]
    set next [$points get [expr {($index + 1) % $count}]]
    set core_area [expr {$core_area + double([$here getX]) * [$next getY] - double([$next getX]) * [$here getY]}]
}
set core_area [expr {abs($core_area) / 2}]

puts [format "utilization %.1f%% (cells %.0f um2 in %d instances, L core %.0f um2, macros %.0f um2)" \
    [expr {100.0 * $cell_area / ($core_area - $macro_area)}] [expr {$cell_area / $dbu / $dbu}] $cells \
    [expr {$core_area / $dbu / $dbu}] [expr {$macro_area / $dbu / $dbu}]]

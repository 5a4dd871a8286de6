# ------------------------------------------------------------------------
# read_abstract.tcl : abstract LEF read back beside the routed outline
# ------------------------------------------------------------------------

foreach name {VIEWS_LEF VIEWS_TECH_LEF VIEWS_ODB} {
    if {![info exists ::env($name)] || ![file exists $::env($name)]} {
        puts "FAIL setup: $name is not set or names no file"
        exit 2
    }
}

# OpenROAD's standard output garbles lines longer than about 4 kB, so a
# polygon goes out one corner a line
proc put_points {label polygon} {
    set points [$polygon getPoints]
    for {set index 0} {$index < [$points size]} {incr index} {
        set point [$points get $index]
        puts "readback $label [$point getX] [$point getY]"
    }
}

proc read_abstract {overlap} {
    set db [odb::dbDatabase_create]
    odb::read_lef $db $::env(VIEWS_TECH_LEF)
    if {$overlap} {
        odb::dbTechLayer_create [$db getTech] OVERLAP OVERLAP
    }
    odb::read_lef $db $::env(VIEWS_LEF)
    set master [$db findMaster slider_ioat]
    if {$master eq "NULL"} {
        puts "FAIL read: no macro slider_ioat in $::env(VIEWS_LEF)"
        exit 1
    }
    return [list $db $master]
}

# ------------------------------------------------------------------------
# Technology without OVERLAP
# ------------------------------------------------------------------------

lassign [read_abstract 0] plain master
puts "readback plain [llength [$master getObstructions]]"

# ------------------------------------------------------------------------
# Technology with OVERLAP
# ------------------------------------------------------------------------

lassign [read_abstract 1] db master
puts "readback dbu [$db getDbuPerMicron]"
puts "readback size [$master getWidth] [$master getHeight]"
foreach box [$master getObstructions] {
    puts "readback obstruction [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
foreach polygon [$master getPolygonObstructions] {
    puts "readback polygon [[$polygon getTechLayer] getName]"
    put_points corner [$polygon getPolygon]
}
foreach term [$master getMTerms] {
    foreach pin [$term getMPins] {
        foreach box [$pin getGeometry] {
            puts "readback pin [$term getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
        }
    }
}

# ------------------------------------------------------------------------
# Routed block
# ------------------------------------------------------------------------

set routed [odb::dbDatabase_create]
odb::read_db $routed $::env(VIEWS_ODB)
set block [[$routed getChip] getBlock]
puts "readback routed_dbu [$block getDbUnitsPerMicron]"
put_points die [$block getDieAreaPolygon]
put_points core [$block getCoreAreaPolygon]
puts "readback end"

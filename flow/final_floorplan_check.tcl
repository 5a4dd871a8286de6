# ------------------------------------------------------------------------
# final_floorplan_check.tcl : final revision's floorplan against the base
# ------------------------------------------------------------------------

# Compares CHECK_ODB with the base floorplan BASE_ODB exactly: die and core
# polygons, rows, every port's pin shapes, every macro's place and the
# supply nets' shapes. Any difference fails.

foreach name {BASE_ODB CHECK_ODB} {
    if {![info exists ::env($name)] || ![file exists $::env($name)]} {
        puts "FAIL setup: $name is not set or names no file"
        exit 2
    }
}

proc open_block {path} {
    set db [odb::dbDatabase_create]
    odb::read_db $db $path
    return [[$db getChip] getBlock]
}
set base  [open_block $::env(BASE_ODB)]
set block [open_block $::env(CHECK_ODB)]

set failures 0

proc pass {check detail} { puts "PASS $check: $detail" }

proc fail {check detail} {
    global failures
    puts "FAIL $check: $detail"
    incr failures
}

proc points {polygon} {
    set list {}
    set points [$polygon getPoints]
    for {set index 0} {$index < [$points size]} {incr index} {
        set point [$points get $index]
        lappend list [list [$point getX] [$point getY]]
    }
    return $list
}

proc box_text {box} {
    return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# ------------------------------------------------------------------------
# Outline and rows
# ------------------------------------------------------------------------

foreach {check getter} {die getDieAreaPolygon core getCoreAreaPolygon} {
    set expected [points [$base $getter]]
    set found    [points [$block $getter]]
    if {$found eq $expected} {
        pass $check "[llength $found] points as the base"
    } else {
        fail $check "points $found, base $expected"
    }
}

proc rows {block} {
    set list {}
    foreach row [$block getRows] {
        lappend list [list [$row getName] [$row getOrigin] [$row getOrient] [$row getSiteCount]]
    }
    return [lsort $list]
}
set expected [rows $base]
set found    [rows $block]
if {$found eq $expected} {
    pass rows "[llength $found] rows as the base"
} else {
    fail rows "[llength $found] rows differ from the base's [llength $expected]"
}

# ------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------

# Layer and box of every shape of a port, with its placement status
proc pin_shapes {bterm} {
    set shapes {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend shapes [list [[$box getTechLayer] getName] {*}[box_text $box] [$bpin getPlacementStatus]]
        }
    }
    return [lsort $shapes]
}

set checked 0
set pin_failures 0
foreach bterm [$base getBTerms] {
    set name  [$bterm getName]
    set other [$block findBTerm $name]
    if {$other eq "NULL"} {
        fail "pin $name" "missing"
        incr pin_failures
        continue
    }
    set expected [pin_shapes $bterm]
    set found    [pin_shapes $other]
    if {$found ne $expected} {
        fail "pin $name" "$found, base $expected"
        incr pin_failures
    }
    incr checked
}
foreach bterm [$block getBTerms] {
    if {[$base findBTerm [$bterm getName]] eq "NULL"} {
        fail "pin [$bterm getName]" "not in the base"
        incr pin_failures
    }
}
if {!$pin_failures} {
    pass pins "$checked ports with the base's layers and boxes"
}

# ------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------

set checked 0
set macro_failures 0
foreach inst [$base getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} continue
    set name  [$inst getName]
    set other [$block findInst $name]
    if {$other eq "NULL"} {
        fail "macro $name" "missing"
        incr macro_failures
        continue
    }
    set expected [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] \
                      [$inst getPlacementStatus]]
    set found    [list [[$other getMaster] getName] {*}[$other getLocation] [$other getOrient] \
                      [$other getPlacementStatus]]
    if {$found ne $expected} {
        fail "macro $name" "$found, base $expected"
        incr macro_failures
    }
    incr checked
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK" && [$base findInst [$inst getName]] eq "NULL"} {
        fail "macro [$inst getName]" "not in the base"
        incr macro_failures
    }
}
if {!$macro_failures} {
    pass macros "$checked macros at the base's locations and orientations"
}

# ------------------------------------------------------------------------
# Supply grid
# ------------------------------------------------------------------------

# Every special wire's shapes: layer or via, box and shape type
proc supply_shapes {net} {
    set shapes {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} { set via [$box getBlockVia] }
                set layer [$via getName]
            } else {
                set layer [[$box getTechLayer] getName]
            }
            lappend shapes [list $layer {*}[box_text $box] [$box getWireShapeType]]
        }
    }
    return [lsort $shapes]
}

foreach net [$base getNets] {
    if {![$net isSpecial]} continue
    set name  [$net getName]
    set other [$block findNet $name]
    if {$other eq "NULL" || ![$other isSpecial]} {
        fail "supply $name" "no special net of that name"
        continue
    }
    set expected [supply_shapes $net]
    set found    [supply_shapes $other]
    if {$found eq $expected} {
        pass "supply $name" "[llength $found] shapes as the base"
    } else {
        fail "supply $name" "[llength $found] shapes, base [llength $expected], or shapes moved"
    }
}

if {$failures} {
    puts "final_floorplan_check: $failures checks failed"
    exit 1
}
puts "final_floorplan_check: every check passed"
exit 0

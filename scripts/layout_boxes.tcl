# ----------------------------------------------------------------------------
# layout_boxes.tcl : die, macro, cell and pin boxes for the layout picture
# ----------------------------------------------------------------------------

read_db $::env(PICTURE_ODB)
set block [ord::get_db_block]
set out [open $::env(PICTURE_BOXES) w]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

proc box_line {out kind box dbu} {
    puts $out [format "%s %.3f %.3f %.3f %.3f" $kind \
        [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] \
        [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
}

# Die outline as a polygon
set points {}
set corners [[$block getDieAreaPolygon] getPoints]
for {set index 0} {$index < [$corners size]} {incr index} {
    set point [$corners get $index]
    lappend points [format "%.3f %.3f" [expr {[$point getX] / $dbu}] [expr {[$point getY] / $dbu}]]
}
puts $out "die [join $points { }]"

# Instances by kind
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set kind macro
    } elseif {[$master getType] eq "CORE_WELLTAP" || [$master isFiller]} {
        continue
    } elseif {[string match "*CLK*" [$master getName]] || [string match "BUFx12*" [$master getName]]} {
        set kind clock
    } elseif {[string match "SDF*" [$master getName]] || [string match "DFF*" [$master getName]]} {
        set kind flop
    } else {
        set kind logic
    }
    box_line $out $kind [$inst getBBox] $dbu
}

# Signal pins
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            box_line $out pin $box $dbu
        }
    }
}

close $out
exit

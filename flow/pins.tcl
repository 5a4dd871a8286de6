# ------------------------------------------------------------------------
# pins.tcl : pin placement by edge from pin_order.txt
# ------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set die      [$block getDieArea]
set die_x1   [expr {[$die xMax] / double($dbu)}]
set die_y1   [expr {[$die yMax] / double($dbu)}]
set notch_x  [expr {$die_x1 / 2.0}]
set notch_y  [expr {$die_y1 / 2.0}]
set core     [$block getCoreArea]
set margin   [expr {[$core xMin] / double($dbu)}]

# ------------------------------------------------------------------------
# Pin order
# ------------------------------------------------------------------------

set pins [dict create west {} south {} north {}]
set file [open $::env(PIN_ORDER_FILE)]
while {[gets $file line] >= 0} {
    if {[regexp {^\s*(#|$)} $line]} continue
    lassign $line edge layer name
    dict lappend pins $edge [list $name $layer]
}
close $file

# ------------------------------------------------------------------------
# Windows from the placed macros
# ------------------------------------------------------------------------

set walk_cache_x1 0
set walk_cache_y1 0
set south_way_x0  $die_x1
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} continue
    set box [$inst getBBox]
    if {[string match *u_walk_cache* [$inst getName]]} {
        set walk_cache_x1 [expr {max($walk_cache_x1, [$box xMax] / double($dbu))}]
        set walk_cache_y1 [expr {max($walk_cache_y1, [$box yMax] / double($dbu))}]
    } elseif {[$box yMax] / double($dbu) < $notch_y} {
        set south_way_x0 [expr {min($south_way_x0, [$box xMin] / double($dbu))}]
    }
}

# Two layers alternate, so pins of one layer stand two steps apart. The west
# pins start just above the walk caches, which block M4 below.
set west_step 0.192
set west_y0   [expr {$walk_cache_y1 + $margin}]
set west_y1   [expr {$west_y0 + $west_step * [llength [dict get $pins west]]}]
if {$west_y1 > $die_y1 - $margin} {
    utl::error FLW 902 "West pins reach y = $west_y1 um, beyond the west edge"
}

set south_x0 [expr {$walk_cache_x1 + $margin}]
set south_x1 [expr {$south_way_x0 - $margin}]
set north_x0 [expr {2 * $margin}]
set north_x1 [expr {$notch_x - 2 * $margin}]

# ------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------

set pin_depth 0.3
set tech      [[ord::get_db] getTech]

proc layer_width {tech name} {
    return [expr {[[$tech findLayer $name] getWidth] / double([$tech getDbUnitsPerMicron])}]
}

proc spread {from to count index} {
    return [expr {$from + ($to - $from) * ($index + 0.5) / $count}]
}

set index 0
foreach entry [dict get $pins west] {
    lassign $entry name layer
    set y [expr {$west_y0 + $west_step * ($index + 0.5)}]
    place_pin -pin_name $name -layer $layer -location [list [expr {$pin_depth / 2}] $y] \
        -pin_size [list $pin_depth [layer_width $tech $layer]] -force_to_die_boundary
    incr index
}

foreach {edge from to y} [list south $south_x0 $south_x1 [expr {$pin_depth / 2}] \
                               north $north_x0 $north_x1 [expr {$die_y1 - $pin_depth / 2}]] {
    set count [llength [dict get $pins $edge]]
    set index 0
    foreach entry [dict get $pins $edge] {
        lassign $entry name layer
        place_pin -pin_name $name -layer $layer -location [list [spread $from $to $count $index] $y] \
            -pin_size [list [layer_width $tech $layer] $pin_depth] -force_to_die_boundary
        incr index
    }
}

# Every port must have been listed
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        utl::error FLW 903 "Port [$bterm getName] is missing from $::env(PIN_ORDER_FILE)"
    }
}

# ------------------------------------------------------------------------
# Macro pin access
# ------------------------------------------------------------------------

source [file join $::env(DESIGN_DIR) macro_pin_access.tcl]

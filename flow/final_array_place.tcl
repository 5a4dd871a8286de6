# ------------------------------------------------------------------------
# final_array_place.tcl : large-frame entries placed beside the inside corner
# ------------------------------------------------------------------------

# Placed freely in run final01, the entries' frame, ACC and parity bits went
# to the north strip of the west arm, 100 um from the SRAM stage register
# that feeds the probe, and the probe missed setup by 218 ps. A region of
# their own (dbRegion with a group) gave that region a target density of
# -0.04 in global placement and stopped its timing-driven repair
# (RSZ-2008), so the entries are placed here before global placement and
# fixed. The comparators, select and parity tree are left to the placer,
# which draws them into the gaps between the entries.
#
# Each bit of the entry word is a tile of eight flip-flops, entry 0 to 7
# from south to north, one to a row. The tiles stand 13 to a tile row, bit
# 0 at the south-west, so that the frame bits come last and nearest the
# stage R registers in the west arm. The block's north-east corner is the
# north-west corner of the inside corner's blockage.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set entries       8
set tile_columns  13
set tile_width    2700
set tile_height   10

# ------------------------------------------------------------------------
# Entry flip-flops
# ------------------------------------------------------------------------

set flops [dict create]
set found 0
set width 0
foreach inst [$block getInsts] {
    if {[regexp {^u_lookup\.u_large_frames\.g_entry\\?\[(\d+)\\?\]\.stored\\?\[(\d+)\\?\]} \
             [$inst getName] -> entry bit]} {
        dict set flops $bit $entry $inst
        set width [expr {max($width, $bit + 1)}]
        incr found
    }
}
if {$found == 0 || $found != $entries * $width || [dict size $flops] != $width} {
    utl::error FLW 1111 "Large-frame array: $found entry flip-flops, not $entries entries of $width bits"
}

# ------------------------------------------------------------------------
# Block outline
# ------------------------------------------------------------------------

set die    [$block getDieArea]
set core   [$block getCoreArea]
set corner [expr {[$die xMax] / 2 - ([$core xMin] - [$die xMin])}]
set blocker ""
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMax] == $corner && [$box yMax] == $corner} { set blocker $box }
}
if {$blocker eq ""} {
    utl::error FLW 1112 "No blockage ends at the inside corner ([expr {$corner / double($dbu)}] um)"
}

set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site       [[lindex [$block getRows] 0] getSpacing]
set tile_rows  [expr {($width + $tile_columns - 1) / $tile_columns}]
set block_x0   [expr {[$blocker xMin] - $tile_columns * $tile_width}]
set block_y0   [expr {$corner - $tile_rows * $tile_height * $row_height}]

# ------------------------------------------------------------------------
# Rows and the taps already in them
# ------------------------------------------------------------------------

# Rows by their lower edge, each with its span, orientation and taps
set rows [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] < $block_y0 || [$box yMin] >= $corner} continue
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient] {}]
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_WELLTAP"} continue
    set box [$inst getBBox]
    if {![dict exists $rows [$box yMin]]} continue
    set spans {}
    foreach span [dict get $rows [$box yMin]] {
        lassign $span x0 x1 orient taps
        if {[$box xMin] >= $x0 && [$box xMax] <= $x1} { lappend taps [list [$box xMin] [$box xMax]] }
        lappend spans [list $x0 $x1 $orient $taps]
    }
    dict set rows [$box yMin] $spans
}

# First site at or east of x where a cell of this width fits in the row,
# clear of its taps and within limit
proc free_site {rows y x cell_width site limit} {
    foreach span [dict get $rows $y] {
        lassign $span x0 x1 orient taps
        set start [expr {$x0 + (max($x, $x0) - $x0 + $site - 1) / $site * $site}]
        while {$start + $cell_width <= min($x1, $limit)} {
            set clash 0
            foreach tap $taps {
                if {$start < [lindex $tap 1] && $start + $cell_width > [lindex $tap 0]} {
                    set clash 1
                    set start [expr {$x0 + ([lindex $tap 1] - $x0 + $site - 1) / $site * $site}]
                }
            }
            if {!$clash} { return [list $start $orient] }
        }
    }
    return ""
}

# ------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------

# The first and last row of each tile row stay free for the comparators
for {set bit 0} {$bit < $width} {incr bit} {
    set tile_x [expr {$block_x0 + ($bit % $tile_columns) * $tile_width}]
    set tile_y [expr {$block_y0 + ($bit / $tile_columns) * $tile_height * $row_height}]
    for {set entry 0} {$entry < $entries} {incr entry} {
        set inst [dict get $flops $bit $entry]
        set cell_width [[$inst getMaster] getWidth]
        set y [expr {$tile_y + (1 + $entry) * $row_height}]
        set slot [free_site $rows $y $tile_x $cell_width $site [expr {$tile_x + $tile_width}]]
        if {$slot eq ""} {
            utl::error FLW 1113 "No free site for [$inst getName] in its tile at\
                ([expr {$tile_x / double($dbu)}], [expr {$y / double($dbu)}]) um"
        }
        $inst setOrient [lindex $slot 1]
        $inst setLocation [lindex $slot 0] $y
        $inst setPlacementStatus FIRM
    }
}

utl::info FLW 1114 [format "Large-frame array: %d entry flip-flops fixed in (%.2f %.2f) to (%.2f %.2f) um" \
    [expr {$entries * $width}] [expr {$block_x0 / double($dbu)}] [expr {$block_y0 / double($dbu)}] \
    [expr {[$blocker xMin] / double($dbu)}] [expr {$corner / double($dbu)}]]

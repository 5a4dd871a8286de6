# ------------------------------------------------------------------------
# macro_place.tcl : SRAM placement from the lookup data flow
# ------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set core    [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set die     [$block getDieArea]
set notch_x [expr {[$die xMax] / 2.0 / $dbu}]
set notch_y [expr {[$die yMax] / 2.0 / $dbu}]
set margin  [expr {$core_x0 - [$die xMin] / double($dbu)}]

# ------------------------------------------------------------------------
# Sizes
# ------------------------------------------------------------------------

set macro_master [[ord::get_db] findMaster fakeram_256x128]
set macro_width  [expr {[$macro_master getWidth] / double($dbu)}]
set macro_height [expr {[$macro_master getHeight] / double($dbu)}]

# Two way slices of about 50 flip-flops each, the 1.08 um row halo on both
# macro edges and room for the M4 pin escape: 180 sites
set channel_width 9.72

# Ring node, configuration registers and synchronizers along the north edge
set north_strip 8.1

# ------------------------------------------------------------------------
# Instances
# ------------------------------------------------------------------------

proc find_macro {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getType] ne "BLOCK"} continue
        if {[regexp $pattern [$inst getName]]} { lappend found $inst }
    }
    if {[llength $found] != 1} {
        utl::error FLW 901 "Macro pattern $pattern matched [llength $found] instances"
    }
    return [lindex $found 0]
}

set way {}
for {set index 0} {$index < 8} {incr index} {
    lappend way [find_macro "g_way\\\\?\\\[$index\\\\?\\\].*u_macro"]
}
set region_cache  [find_macro {u_walk_cache.*u_region_sram.*u_macro}]
set segment_cache [find_macro {u_walk_cache.*u_segment_sram.*u_macro}]

# ------------------------------------------------------------------------
# Facing pairs
# ------------------------------------------------------------------------

# A pair puts its west macro mirrored (pins east) and its east macro upright
# (pins west), with the channel between the two pin edges. Pairs abut back
# to back. The channel is capped at 40% density, which leaves room for its
# two slices (under 200 um2) and keeps the placer from filling it with
# logic that then routes across the macros on M6 alone.
proc place_pair {west east x y offset width height} {
    place_macro -macro_name [$west getName] -location [list $x $y] -orientation MY -exact
    place_macro -macro_name [$east getName] -location [list [expr {$x + $offset}] $y] -orientation R0 -exact
    set channel_x0 [expr {$x + $offset - $width}]
    create_blockage -region [list $channel_x0 $y [expr {$x + $offset}] [expr {$y + $height}]] -max_density 40
}

set pair_width  [expr {2 * $macro_width + $channel_width}]
set east_offset [expr {$macro_width + $channel_width}]

# North-west quadrant: ways 0 to 3, the east pair flush with the notch edge
set x [expr {$notch_x - $margin - 2 * $pair_width}]
set y [expr {$core_y1 - $north_strip - $macro_height}]
place_pair [lindex $way 0] [lindex $way 1] $x $y $east_offset $channel_width $macro_height
place_pair [lindex $way 2] [lindex $way 3] [expr {$x + $pair_width}] $y $east_offset $channel_width $macro_height

# South-east quadrant: ways 4 to 7, flush with the notch edge above and the
# east core edge
set x [expr {$core_x1 - 2 * $pair_width}]
set y [expr {$notch_y - $margin - $macro_height}]
place_pair [lindex $way 4] [lindex $way 5] $x $y $east_offset $channel_width $macro_height
place_pair [lindex $way 6] [lindex $way 7] [expr {$x + $pair_width}] $y $east_offset $channel_width $macro_height

# South-west corner: the walk caches
place_pair $region_cache $segment_cache $core_x0 $core_y0 $east_offset $channel_width $macro_height

foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} { $inst setPlacementStatus FIRM }
}

# ------------------------------------------------------------------------
# Inside corner
# ------------------------------------------------------------------------

# Both arms' merge buses turn here, so the placer may fill it only half.
set corner_size 16.2
create_blockage -region [list [expr {$notch_x - $margin - $corner_size}] \
                              [expr {$notch_y - $margin - $corner_size}] \
                              [expr {$notch_x - $margin}] [expr {$notch_y - $margin}]] \
    -max_density 50

# ------------------------------------------------------------------------
# Notch
# ------------------------------------------------------------------------

# The die polygon already keeps rows, pins and straps out of the notch. The
# routing grid still spans the bounding box, so the notch is also obstructed
# on every routing layer.
set tech [[ord::get_db] getTech]
foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING"} continue
    odb::dbObstruction_create $block $layer \
        [expr {round($notch_x * $dbu)}] [expr {round($notch_y * $dbu)}] [$die xMax] [$die yMax]
}

# ------------------------------------------------------------------------
# route_check.tcl : the router's checker on a routed block read afresh,
# and a route again of the nets at each marker it finds
# ------------------------------------------------------------------------

# The router counts its markers in the regions that its last iterations
# routed, and writes the block afterwards. A wire that breaks a rule
# outside those regions is neither counted nor reported: in the final
# revision's block of commit ff174ce the ECO's route ended with an empty
# report, and the block had an M4 spacing and end-of-line keep-out marker
# between VDD and _09493_ at (29.601, 197.355) um. So every detailed route
# that the flow accepts is judged here instead, on the written database in a
# session of its own.
#
# drt::check_drc runs on tiles of ROUTE_CHECK_TILE um that overlap by 1 um.
# It also reports false markers where its own tiles end, so each marker is
# checked again in a box of 2 um round it, and stands only if that check
# reports it again (same rule and layer, overlapping box).
#
# The signal nets at each marker that stands are routed again, at most
# ROUTE_CHECK_ROUNDS times. Every other signal net is held: within
# ROUTE_CHECK_HALO um of the routed nets' guides its shapes stand as
# special wires, which the router keeps as fixed shapes, and elsewhere its
# wire is detached. The router thus routes only the nets at the marker, from
# their guides, and the held wires are attached again unchanged. A marker
# without a signal net, or one still there after the last round, stops the
# stage.
#
# Reads ROUTE_CHECK_IN and writes ROUTE_CHECK_OUT (in RESULTS_DIR) only if
# the block passes. Markers go to REPORTS_DIR/ROUTE_CHECK_OUT's stem
# _markers.rpt. ROUTE_CHECK_NO_REPAIR=1 stops at the first marker that
# stands, for the check's own test (make test-route-check).

foreach {name value} {ROUTE_CHECK_TILE 50 ROUTE_CHECK_ROUNDS 3 ROUTE_CHECK_HALO 5 ROUTE_CHECK_ITERATIONS 8
        ROUTE_CHECK_NO_REPAIR 0} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { set ::env($name) $value }
}
foreach name {ROUTE_CHECK_IN ROUTE_CHECK_OUT RESULTS_DIR REPORTS_DIR} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        utl::error FLW 1101 "route_check.tcl: $name is not set"
    }
}

set out_file  [file join $::env(RESULTS_DIR) $::env(ROUTE_CHECK_OUT)]
set stem      [file rootname $::env(ROUTE_CHECK_OUT)]
set report    [file join $::env(REPORTS_DIR) ${stem}_markers.rpt]
set scratch   [file join $::env(REPORTS_DIR) ${stem}_check.rpt]
file delete -force $out_file
file mkdir $::env(REPORTS_DIR)

read_db [file join $::env(RESULTS_DIR) $::env(ROUTE_CHECK_IN)]
set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

# ------------------------------------------------------------------------
# Checker
# ------------------------------------------------------------------------

# Runs drt::check_drc in one box (DBU) and returns its markers as
# {type layer {x1 y1 x2 y2} {net ...} sources}, box in DBU. A line of the
# checker's file that is not read stops the stage.
proc check_box {x1 y1 x2 y2} {
    global scratch dbu
    file delete -force $scratch
    drt::check_drc -box [list $x1 $y1 $x2 $y2] -output_file $scratch
    if {![file exists $scratch]} {
        utl::error FLW 1102 "route_check.tcl: drt::check_drc wrote no file for box $x1 $y1 $x2 $y2"
    }
    set fh [open $scratch]
    set lines [split [read $fh] "\n"]
    close $fh
    set markers {}
    set type ""
    set sources ""
    foreach line $lines {
        if {[string trim $line] eq ""} continue
        if {[regexp {^violation type: (.+)$} $line -> type]} {
            set sources ""
        } elseif {[regexp {^\s+srcs: (.*)$} $line -> sources]} {
        } elseif {[regexp {^\s+bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)$} \
                       $line -> bx1 by1 bx2 by2 layer]} {
            if {$type eq ""} {
                utl::error FLW 1103 "route_check.tcl: a box without a violation type: $line"
            }
            set nets {}
            foreach source $sources {
                if {[regexp {^net:(.+)$} $source -> net]} { lappend nets $net }
            }
            set box {}
            foreach v [list $bx1 $by1 $bx2 $by2] { lappend box [expr {round($v * $dbu)}] }
            lappend markers [list $type $layer $box $nets $sources]
            set type ""
        } else {
            utl::error FLW 1104 "route_check.tcl: unread line of drt::check_drc: $line"
        }
    }
    return $markers
}

proc boxes_touch {a b slack} {
    lassign $a ax1 ay1 ax2 ay2
    lassign $b bx1 by1 bx2 by2
    return [expr {$ax1 <= $bx2 + $slack && $bx1 <= $ax2 + $slack && $ay1 <= $by2 + $slack && $by1 <= $ay2 + $slack}]
}

proc um {v} {
    global dbu
    return [format %.3f [expr {double($v) / $dbu}]]
}

proc marker_text {marker} {
    lassign $marker type layer box nets sources
    lassign $box x1 y1 x2 y2
    return "$type on $layer at ([um $x1], [um $y1]) - ([um $x2], [um $y2]) um: $sources"
}

# A marker stands if the checker reports it again in a box of 2 um round
# it. One such box also judges every other marker within 0.5 um of the
# first, which stays 1.5 um inside the box: markers come in groups at one
# place, one for each rule.
proc confirm_markers {markers} {
    global dbu
    set margin [expr {2 * $dbu}]
    set near [expr {$dbu / 2}]
    set verdict [dict create]
    foreach marker $markers {
        set key [lrange $marker 0 2]
        if {[dict exists $verdict $key]} continue
        lassign [lindex $marker 2] x1 y1 x2 y2
        set again [check_box [expr {$x1 - $margin}] [expr {$y1 - $margin}] [expr {$x2 + $margin}] [expr {$y2 + $margin}]]
        set inner [list [expr {$x1 - $near}] [expr {$y1 - $near}] [expr {$x2 + $near}] [expr {$y2 + $near}]]
        foreach other $markers {
            set other_key [lrange $other 0 2]
            if {[dict exists $verdict $other_key]} continue
            lassign [lindex $other 2] ox1 oy1 ox2 oy2
            lassign $inner ix1 iy1 ix2 iy2
            if {$ox1 < $ix1 || $oy1 < $iy1 || $ox2 > $ix2 || $oy2 > $iy2} continue
            set stands 0
            foreach found $again {
                lassign $found found_type found_layer found_box
                if {$found_type eq [lindex $other 0] && $found_layer eq [lindex $other 1] && \
                    [boxes_touch $found_box [lindex $other 2] 5]} {
                    set stands 1
                    break
                }
            }
            dict set verdict $other_key $stands
        }
    }
    return $verdict
}

# Every marker in the given boxes that stands, without repeats
proc standing_markers {boxes label} {
    global report_lines
    set found {}
    set seen [dict create]
    set reported {}
    foreach box $boxes {
        foreach marker [check_box {*}$box] {
            set key [lrange $marker 0 2]
            if {[dict exists $seen $key]} continue
            dict set seen $key 1
            lappend reported $marker
        }
    }
    set verdict [confirm_markers $reported]
    foreach marker $reported {
        if {[dict get $verdict [lrange $marker 0 2]]} {
            lappend found $marker
            lappend report_lines "$label: stands: [marker_text $marker]"
        } else {
            lappend report_lines "$label: not reported again in a box of 2 um round it: [marker_text $marker]"
        }
    }
    utl::info FLW 1105 "Route check ($label): [llength $boxes] boxes, [llength $reported] markers reported, [llength $found] stand"
    return $found
}

# Tiles over the die that overlap by 1 um
proc die_tiles {} {
    global block dbu
    set die [$block getDieArea]
    set step [expr {round($::env(ROUTE_CHECK_TILE) * $dbu)}]
    set lap  $dbu
    set tiles {}
    for {set x [$die xMin]} {$x < [$die xMax]} {incr x $step} {
        for {set y [$die yMin]} {$y < [$die yMax]} {incr y $step} {
            lappend tiles [list [expr {max($x - $lap, [$die xMin])}] [expr {max($y - $lap, [$die yMin])}] \
                [expr {min($x + $step + $lap, [$die xMax])}] [expr {min($y + $step + $lap, [$die yMax])}]]
        }
    }
    return $tiles
}

# ------------------------------------------------------------------------
# Route again
# ------------------------------------------------------------------------

# Shapes of a wire as special-wire boxes of its net
proc hold_as_special {net} {
    set wire [$net getWire]
    set swire [odb::dbSWire_create $net ROUTED]
    set pitr [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set pshape [odb::dbWirePathShape]
    $pitr begin $wire
    set count 0
    while {[$pitr getNextPath $path]} {
        while {[$pitr getNextShape $pshape]} {
            set shape [odb::dbWirePathShape_shape_get $pshape]
            if {[$shape isVia]} {
                set point [odb::dbWirePathShape_point_get $pshape]
                set x [$point getX]
                set y [$point getY]
                set via [$shape getTechVia]
                if {$via eq "NULL"} { set via [$shape getVia] }
                odb::dbSBox_create $swire $via $x $y NONE
            } else {
                odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
            }
            incr count
        }
    }
    return $count
}

# Routes the named nets again, every other wire held
proc route_again {names} {
    global block dbu
    set targets {}
    set region {}
    foreach name $names {
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net isSpecial]} {
            utl::error FLW 1106 "route_check.tcl: no signal net $name to route again"
        }
        if {[llength [$net getGuides]] == 0} {
            utl::error FLW 1107 "route_check.tcl: net $name has no route guides"
        }
        lappend targets $net
        foreach guide [$net getGuides] {
            set box [$guide getBox]
            set region [expr {$region eq "" ? [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] : \
                [list [expr {min([lindex $region 0], [$box xMin])}] [expr {min([lindex $region 1], [$box yMin])}] \
                      [expr {max([lindex $region 2], [$box xMax])}] [expr {max([lindex $region 3], [$box yMax])}]]}]
        }
    }
    set halo [expr {round($::env(ROUTE_CHECK_HALO) * $dbu)}]
    lassign $region rx1 ry1 rx2 ry2
    set region [list [expr {$rx1 - $halo}] [expr {$ry1 - $halo}] [expr {$rx2 + $halo}] [expr {$ry2 + $halo}]]

    set held {}
    set detached [dict create]
    set shapes 0
    set near 0
    foreach net [$block getNets] {
        if {[$net isSpecial] || [lsearch -exact $targets $net] >= 0} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            set wbox [wire_box $wire]
            if {$wbox ne "" && [boxes_touch $wbox $region 0]} {
                incr shapes [hold_as_special $net]
                incr near
            }
            odb::dbWire_detach $wire
            dict set detached [$net getName] $wire
        }
        $net setSpecial
        lappend held [list $net [save_guides $net]]
        $net clearGuides
    }
    utl::info FLW 1108 "Route check: [llength $targets] nets routed again; $near nearby nets held as $shapes fixed shapes"
    foreach net $targets {
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }

    # The router's own count stays above zero here: it reports held M1
    # shapes against the cells they join, which it cannot move. So it runs
    # ROUTE_CHECK_ITERATIONS iterations with the route stage's other
    # settings, and the checker above judges the result.
    set arguments {}
    foreach {key value} $::env(DETAILED_ROUTE_ARGS) {
        if {$key eq "-droute_end_iter"} { set value $::env(ROUTE_CHECK_ITERATIONS) }
        if {$key eq "-drc_report_iter_step"} continue
        lappend arguments $key $value
    }
    detailed_route -no_pin_access {*}$arguments \
        -output_drc [file join $::env(REPORTS_DIR) [file rootname $::env(ROUTE_CHECK_OUT)]_route_again_drc.rpt]

    foreach entry $held {
        lassign $entry net guides
        foreach swire [$net getSWires] { odb::dbSWire_destroy $swire }
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        $net clearSpecial
        if {[dict exists $detached [$net getName]]} {
            odb::dbWire_attach [dict get $detached [$net getName]] $net
        }
        restore_guides $net $guides
    }
    foreach net $targets {
        if {[$net getWire] eq "NULL"} {
            utl::error FLW 1109 "route_check.tcl: [$net getName] has no wire after the route again"
        }
    }
    return $region
}

# A wire's bounding box in DBU from its path shapes, or "" for none
proc wire_box {wire} {
    set box ""
    set pitr [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set pshape [odb::dbWirePathShape]
    $pitr begin $wire
    while {[$pitr getNextPath $path]} {
        while {[$pitr getNextShape $pshape]} {
            set shape [odb::dbWirePathShape_shape_get $pshape]
            set b [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            if {$box eq ""} {
                set box $b
            } else {
                set box [list [expr {min([lindex $box 0], [lindex $b 0])}] [expr {min([lindex $box 1], [lindex $b 1])}] \
                    [expr {max([lindex $box 2], [lindex $b 2])}] [expr {max([lindex $box 3], [lindex $b 3])}]]
            }
        }
    }
    return $box
}

proc save_guides {net} {
    set guides {}
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
            [$guide isCongested]]
    }
    return $guides
}

proc restore_guides {net guides} {
    foreach guide $guides {
        lassign $guide layer via_layer x1 y1 x2 y2 congested
        odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x1 $y1 $x2 $y2] $congested
    }
}

# ------------------------------------------------------------------------
# Check, and route again where a marker stands
# ------------------------------------------------------------------------

set report_lines {}
set markers [standing_markers [die_tiles] "block"]
set round 0
while {[llength $markers]} {
    if {$::env(ROUTE_CHECK_NO_REPAIR)} break
    incr round
    if {$round > $::env(ROUTE_CHECK_ROUNDS)} break
    set names {}
    foreach marker $markers {
        set signal {}
        foreach name [lindex $marker 3] {
            set net [$block findNet $name]
            if {$net ne "NULL" && ![$net isSpecial]} { lappend signal $name }
        }
        if {![llength $signal]} {
            lappend report_lines "round $round: no signal net to route again: [marker_text $marker]"
            set round [expr {$::env(ROUTE_CHECK_ROUNDS) + 1}]
            break
        }
        lappend names {*}$signal
    }
    if {$round > $::env(ROUTE_CHECK_ROUNDS)} break
    set names [lsort -unique $names]
    lappend report_lines "round $round: routed again: $names"
    set region [route_again $names]
    # The routed nets' region and every earlier marker are checked again
    set boxes [list $region]
    foreach marker $markers {
        lassign [lindex $marker 2] x1 y1 x2 y2
        lappend boxes [list [expr {$x1 - 2 * $dbu}] [expr {$y1 - 2 * $dbu}] [expr {$x2 + 2 * $dbu}] [expr {$y2 + 2 * $dbu}]]
    }
    set markers [standing_markers $boxes "round $round"]
}

set fh [open $report w]
puts $fh "# Route check of $::env(ROUTE_CHECK_IN) (flow/route_check.tcl)"
foreach line $report_lines { puts $fh $line }
puts $fh "markers standing: [llength $markers]"
close $fh

if {[llength $markers]} {
    utl::error FLW 1110 "Route check: [llength $markers] markers stand in $::env(ROUTE_CHECK_IN), first [marker_text [lindex $markers 0]]; see $report"
}
utl::info FLW 1112 "Route check: no marker stands in $::env(ROUTE_CHECK_IN) after $round rounds of route again"
write_db $out_file

# ------------------------------------------------------------------------
# eco_route.tcl : post-route plan applied to the routed block
# ------------------------------------------------------------------------

# extract_parasitics drops the router's minimum-area and enclosure patches
# from the database in memory, so the plan of eco.tcl is applied here to
# the routed block read afresh. Written from the extracting session, run
# 13's block had 13,617 M2 minimum-area markers at sign-off.
#
# A plan of swaps alone goes onto the routed block, whose wires it keeps. A
# plan with new cells goes onto the global-route database instead, which is
# then routed from scratch as in the route stage, and the route check
# (route_check.tcl) judges the written block. Either way the block is
# written as 5_5_eco_route.odb. The detailed route of the
# routed block with new cells in it stopped on a pin without an access point
# (u_lookup.m_tag[5] SE, far from either new cell) in the final revision's
# run 17.

set swaps  {}
set delays {}
set slews  {}
set clocks {}
set splits {}
set leaves {}
set plan [open [file join $::env(RESULTS_DIR) 5_4_eco_plan.tcl]]
foreach line [split [read $plan] "\n"] {
    if {$line eq ""} continue
    switch [lindex $line 0] {
        swap    { lappend swaps  [lrange $line 1 end] }
        delay   { lappend delays [lrange $line 1 end] }
        slew    { lappend slews  [lrange $line 1 end] }
        clock   { lappend clocks [lrange $line 1 end] }
        split   { lappend splits [lrange $line 1 end] }
        leaf    { lappend leaves [lrange $line 1 end] }
        default { utl::error FLW 1001 "Unknown plan line: $line" }
    }
}
close $plan
set new_cells [expr {[llength $delays] + [llength $slews] + [llength $clocks] + [llength $splits] + [llength $leaves]}]

source $::env(SCRIPTS_DIR)/load.tcl
if {$new_cells} {
    load_design 5_1_grt.odb 6_1_fill.sdc
} else {
    load_design 5_route.odb 6_1_fill.sdc
}

set block [ord::get_db_block]
set db    [ord::get_db]

proc wired_nets {block} {
    set wired 0
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        if {[$net getWire] ne "NULL"} { incr wired }
    }
    return $wired
}
set wired_before [wired_nets $block]

# ------------------------------------------------------------------------
# Threshold swaps
# ------------------------------------------------------------------------

foreach entry $swaps {
    lassign $entry name master
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { utl::error FLW 1002 "Plan names no such instance: $name" }
    $inst swapMaster [$db findMaster $master]
}
utl::info FLW 1003 "ECO: [llength $swaps] cells swapped to a faster threshold flavor"

if {!$new_cells} {
    set wired_after [wired_nets $block]
    if {$wired_after != $wired_before} {
        utl::error FLW 994 "ECO: $wired_before nets had wires before the swap, $wired_after after"
    }
    orfs_write_db [file join $::env(RESULTS_DIR) 5_5_eco_route.odb]
    exit
}

# ------------------------------------------------------------------------
# Delay cells and slew buffers
# ------------------------------------------------------------------------

# Every other cell is locked, so that the legalizer moves only the new
# cells into the gaps that the fillers leave
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_L]
remove_fillers
set status [dict create]
foreach inst [$block getInsts] {
    dict set status [$inst getName] [$inst getPlacementStatus]
    if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
}

global_route -start_incremental

set touched {}
set index 0
foreach entry $delays {
    lassign $entry pin_name cell

    # The plan holds the timer's names, whose bus brackets the database
    # escapes
    set pin [get_pins -quiet $pin_name]
    if {[llength $pin] != 1} {
        set pin [get_pins -quiet [string map {[ \\[ ] \\]} $pin_name]]
    }
    if {[llength $pin] != 1} {
        utl::error FLW 1007 "ECO: the plan's pin $pin_name matches [llength $pin] pins"
    }
    # The delay cell goes beside its endpoint pin. An SRAM's data pins lie
    # tens of microns above the macro's origin, and a delay cell placed at
    # the origin drives that whole wire.
    set iterm [sta::sta_to_db_pin $pin]
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        lassign [[$iterm getInst] getLocation] x y
    }
    insert_buffer -load_pins [list $pin] -buffer_cell $cell \
        -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
        -buffer_name hold_eco_$index -net_name net_hold_eco_$index
    # insert_buffer appends a number to the names, so the cell is found
    # as the driver of the endpoint's new net
    set buffer ""
    foreach net_pin [[$iterm getNet] getITerms] {
        if {[$net_pin isOutputSignal]} { set buffer [$net_pin getInst] }
    }
    if {$buffer eq "" || [[$buffer getMaster] getName] ne $cell} {
        utl::error FLW 1006 "ECO: no $cell drives $pin_name after insert_buffer"
    }
    foreach buffer_pin [$buffer getITerms] {
        if {[$buffer_pin getSigType] eq "SIGNAL" && [$buffer_pin getNet] ne "NULL"} { lappend touched [$buffer_pin getNet] }
    }
    incr index
}

# A slew buffer sits on its driver and takes every load of the net
set index 0
foreach entry $slews {
    lassign $entry name mterm cell
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { utl::error FLW 1015 "Plan names no such driver: $name" }
    set net [[$inst findITerm $mterm] getNet]
    set sta_net [get_nets -quiet [$net getName]]
    if {[llength $sta_net] != 1} {
        set sta_net [get_nets -quiet [string map {[ \\[ ] \\]} [$net getName]]]
    }
    if {[llength $sta_net] != 1} {
        utl::error FLW 1016 "ECO: the net [$net getName] of $name/$mterm matches [llength $sta_net] nets"
    }
    lassign [$inst getLocation] x y
    insert_buffer -net $sta_net -buffer_cell $cell \
        -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
        -buffer_name slew_eco_$index -net_name net_slew_eco_$index
    set buffer ""
    foreach net_pin [[[$inst findITerm $mterm] getNet] getITerms] {
        if {[$net_pin getInst] ne $inst && [[$net_pin getInst] getMaster] eq [$db findMaster $cell]} {
            set buffer [$net_pin getInst]
        }
    }
    if {$buffer eq ""} {
        utl::error FLW 1017 "ECO: no $cell hangs on $name/$mterm after insert_buffer"
    }
    foreach buffer_pin [$buffer getITerms] {
        if {[$buffer_pin getSigType] eq "SIGNAL" && [$buffer_pin getNet] ne "NULL"} { lappend touched [$buffer_pin getNet] }
    }
    incr index
}
# An SRAM clock buffer (eco_clock.tcl) sits on its driver,
# takes the loads of the driver's net as it did when eco.tcl timed it, and
# its net is a clock net
set index 0
foreach entry $clocks {
    lassign $entry name mterm cell
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { utl::error FLW 1031 "Plan names no such clock driver: $name" }
    set net [[$inst findITerm $mterm] getNet]
    set loads {}
    foreach net_pin [$net getITerms] {
        if {[$net_pin isOutputSignal]} continue
        set pin_name "[[$net_pin getInst] getName]/[[$net_pin getMTerm] getName]"
        set pin [get_pins -quiet $pin_name]
        if {[llength $pin] != 1} {
            set pin [get_pins -quiet [string map {[ \\[ ] \\]} $pin_name]]
        }
        if {[llength $pin] != 1} {
            utl::error FLW 1032 "ECO: the clock load $pin_name matches [llength $pin] pins"
        }
        lappend loads $pin
    }
    lassign [$inst getLocation] x y
    insert_buffer -load_pins $loads -buffer_cell $cell \
        -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
        -buffer_name clkbuf_eco_$index -net_name clknet_eco_$index
    set buffer ""
    foreach net_pin [$net getITerms] {
        if {[$net_pin getInst] ne $inst && [[$net_pin getInst] getMaster] eq [$db findMaster $cell]} {
            set buffer [$net_pin getInst]
        }
    }
    if {$buffer eq ""} {
        utl::error FLW 1033 "ECO: no $cell hangs on $name/$mterm after insert_buffer"
    }
    foreach buffer_pin [$buffer getITerms] {
        if {[$buffer_pin getSigType] eq "SIGNAL" && [$buffer_pin getNet] ne "NULL"} {
            [$buffer_pin getNet] setSigType CLOCK
            lappend touched [$buffer_pin getNet]
        }
    }
    incr index
}
# A split net's loads go in groups to a buffer at each group's centre
# (eco_split.tcl)
set index 0
foreach entry $splits {
    lassign $entry name mterm cell groups
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { utl::error FLW 1035 "Plan names no such split driver: $name" }
    set net [[$inst findITerm $mterm] getNet]
    foreach group $groups {
        lassign $group x y pin_names
        set loads {}
        foreach pin_name $pin_names {
            set pin [get_pins -quiet $pin_name]
            if {[llength $pin] != 1} {
                set pin [get_pins -quiet [string map {[ \\[ ] \\]} $pin_name]]
            }
            if {[llength $pin] != 1} {
                utl::error FLW 1036 "ECO: the split load $pin_name matches [llength $pin] pins"
            }
            if {[[sta::sta_to_db_pin $pin] getNet] ne $net} {
                utl::error FLW 1037 "ECO: the split load $pin_name is no longer on [$net getName]"
            }
            lappend loads $pin
        }
        insert_buffer -load_pins $loads -buffer_cell $cell \
            -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
            -buffer_name split_eco_$index -net_name net_split_eco_$index
        set buffer ""
        set load_net [[sta::sta_to_db_pin [lindex $loads 0]] getNet]
        foreach net_pin [$load_net getITerms] {
            if {[$net_pin isOutputSignal]} { set buffer [$net_pin getInst] }
        }
        if {$buffer eq "" || [[$buffer getMaster] getName] ne $cell} {
            utl::error FLW 1038 "ECO: no $cell drives the split loads of [$net getName] after insert_buffer"
        }
        foreach buffer_pin [$buffer getITerms] {
            if {[$buffer_pin getSigType] eq "SIGNAL" && [$buffer_pin getNet] ne "NULL"} { lappend touched [$buffer_pin getNet] }
        }
        incr index
    }
}
# A clock leaf over the slew guard: its far loads go to a copy of the
# driver at their centroid, fed from the driver's input net (eco.tcl)
set index 0
foreach entry $leaves {
    lassign $entry name master x y pins
    set driver [$block findInst $name]
    if {$driver eq "NULL"} { utl::error FLW 1050 "Plan names no such clock leaf driver: $name" }
    set net [[$driver findITerm Y] getNet]
    set parent [[$driver findITerm A] getNet]
    set buffer [odb::dbInst_create $block [$db findMaster $master] clkbuf_eco_leaf_$index]
    if {$buffer eq "NULL"} { utl::error FLW 1051 "ECO: cannot make $master clkbuf_eco_leaf_$index" }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set leaf_net [odb::dbNet_create $block clknet_eco_leaf_$index]
    $leaf_net setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $leaf_net
    foreach pin $pins {
        lassign $pin inst_name mterm
        set inst [$block findInst $inst_name]
        set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm $mterm]}]
        if {$iterm eq "NULL" || [$iterm getNet] ne $net} {
            utl::error FLW 1052 "ECO: the clock load $inst_name/$mterm is not on [$net getName]"
        }
        $iterm disconnect
        $iterm connect $leaf_net
    }
    lappend touched $parent $net $leaf_net
    incr index
}
detailed_placement

foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $status $name]} { $inst setPlacementStatus [dict get $status $name] }
}

# The driver's net lost a pin and gained one, so its wire goes with it,
# as does the new net's, which has none yet
foreach net [lsort -unique $touched] {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental

# The whole block is routed from the global route, with the route stage's
# settings
detailed_route -output_drc [file join $::env(REPORTS_DIR) 5_4_eco_drc.rpt] \
    {*}$::env(DETAILED_ROUTE_ARGS)
filler_placement $::env(FILL_CELLS)
check_placement

# The router reports its markers in the DRC file, which must be empty
set drc [open [file join $::env(REPORTS_DIR) 5_4_eco_drc.rpt]]
set markers [regexp -all -line {^\s*violation type:} [read $drc]]
close $drc
if {$markers} {
    utl::error FLW 1004 "ECO: $markers routing violations after the delay cells and slew buffers"
}

# Every signal net with two or more pins must have a wire
set unwired {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} { lappend unwired [$net getName] }
}
if {[llength $unwired]} {
    utl::error FLW 994 "ECO: [llength $unwired] nets without wires after the route, first [lindex $unwired 0]"
}
utl::info FLW 1005 "ECO: [llength $delays] delay cells, [llength $slews] slew buffers, [llength $clocks] SRAM clock buffers, the buffers of [llength $splits] split nets and [llength $leaves] split clock leaves placed, the block routed again, [wired_nets $block] nets with wires"
orfs_write_db [file join $::env(RESULTS_DIR) 5_5_eco_route.odb]

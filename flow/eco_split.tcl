# ------------------------------------------------------------------------
# eco_split.tcl : wide nets near their slew limit split near their loads
# ------------------------------------------------------------------------

# Sourced by eco.tcl where ECO_SLEW_SPLIT is set (final.mk sets it for the
# final revision). A plan with new cells routes the whole block again from
# its global route, and that route can lengthen a wide net's wire: in run
# 20 the final revision's net8933, a BUFx10 driving 122 gates of
# u_response_queue, read 289.3 ps of slew at FF in the ECO's extraction and
# 328.2 ps against 320 after the route again (run 18, routed again the same
# way: 312.1 ps). Its slew is set by the wire, since the SLVT twin of the
# driver, a BUFx12f or its SLVT twin lowered the worst pin only to 321 to
# 325 ps at FF.
#
# Every signal net with at least ECO_SPLIT_FANOUT loads whose slew at any
# loaded corner exceeds ECO_SLEW_SPLIT times the limit is split: its loads,
# sorted along the longer side of their bounding box, go in two or more
# groups of at most split_group_size to a buffer at each group's centre, which the
# legalizer moves into the nearest gap. Each group's wire is then a part of
# the old one, and the driver sees only the buffers' inputs. A split that
# leaves a path through the net under the setup margin is taken out again.
# Loads that take a delay cell in this plan stay on the net.
#
# Needs, from eco.tcl: block, setup_margin, delays, slew_buffers and
# slew_violators. A split net's slew buffer, if the plan has one, is
# dropped, since the split takes its place.

set split_fraction   $::env(ECO_SLEW_SPLIT)
set split_fanout     $::env(ECO_SPLIT_FANOUT)
set split_group_size 32
set split_cell       BUFx6f_ASAP7_75t_L
set slew_limit       320

if {![string is double -strict $split_fraction] || $split_fraction <= 0.0 || $split_fraction > 1.0} {
    utl::error FLW 1040 "ECO_SLEW_SPLIT must be a fraction of the slew limit, not '$split_fraction'"
}
if {![string is integer -strict $split_fanout] || $split_fanout < 2} {
    utl::error FLW 1041 "ECO_SPLIT_FANOUT must be an integer of at least 2, not '$split_fanout'"
}

# Every library pin carries the same limit of 320 ps at SS, TT and FF, so a
# limit on the design of the fraction of it reports the pins over the
# fraction; the design's limit goes back to 320 ps after.
set split_threshold [expr {$split_fraction * $slew_limit}]
set_max_transition $split_threshold [current_design]
set near_pins [slew_violators [file join $::env(REPORTS_DIR) 5_4_eco_slew_split.rpt]]
set_max_transition $slew_limit [current_design]

set delayed [dict create]
foreach entry $delays { dict set delayed [lindex $entry 0] 1 }

# Nets of the pins over the threshold, with their driver
set split_nets [dict create]
foreach pin $near_pins {
    set slash [string last / $pin]
    if {$slash < 0} {
        # A port: its net, whose loads in the block may still be split
        set bterm [$block findBTerm $pin]
        if {$bterm eq "NULL"} {
            set bterm [$block findBTerm [string map {[ \\[ ] \\]} $pin]]
        }
        if {$bterm eq "NULL"} {
            utl::error FLW 1049 "Slew pin $pin: no such instance or port"
        }
        set net [$bterm getNet]
        if {$net ne "NULL" && [$net getSigType] ne "CLOCK"} { dict set split_nets [$net getName] $net }
        continue
    }
    set name [string range $pin 0 [expr {$slash - 1}]]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    }
    if {$inst eq "NULL"} {
        utl::error FLW 1042 "Slew pin $pin: no such instance"
    }
    set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
    if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} continue
    dict set split_nets [$net getName] $net
}

# The worst setup slack of the paths through a pin
proc pin_slack_through {pin} {
    set path [find_timing_paths -path_delay max -through $pin -group_path_count 1]
    if {![llength $path]} { return 1e6 }
    return [get_property [lindex $path 0] slack]
}

proc split_pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# A buffer ahead of a group of loads, made in the database as
# eco_insert_cell makes a delay cell
proc eco_insert_split {net iterms cell x y name} {
    set block [ord::get_db_block]
    set inst  [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
    if {$inst eq "NULL"} { utl::error FLW 1043 "ECO: cannot make $cell $name" }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set new_net [odb::dbNet_create $block net_$name]
    foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $new_net
    }
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $new_net
    return $inst
}

proc eco_remove_split {net inst} {
    set new_net [[$inst findITerm Y] getNet]
    foreach iterm [$new_net getITerms] {
        if {[$iterm getInst] eq $inst} continue
        $iterm disconnect
        $iterm connect $net
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $new_net
}

set splits {}
set small_nets 0
set port_nets 0
set split_index 0
dict for {net_name net} $split_nets {
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } elseif {[$iterm isInputSignal] && ![dict exists $delayed [split_pin_name $iterm]]} {
            lappend loads $iterm
        }
    }
    if {$driver eq ""} {
        # Driven from a port, whose budget the SDC sets
        incr port_nets
        utl::info FLW 1044 "ECO: $net_name is over [format %.0f $split_threshold] ps of slew and is driven from a port, and is not split"
        continue
    }
    if {[llength $loads] < $split_fanout} {
        incr small_nets
        utl::info FLW 1045 "ECO: $net_name is over [format %.0f $split_threshold] ps of slew with [llength $loads] loads, under $split_fanout, and is not split"
        continue
    }

    # Loads along the longer side of their bounding box
    set xs {}
    set ys {}
    set located {}
    foreach iterm $loads {
        lassign [[$iterm getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
        lappend located [list $x $y $iterm]
    }
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$width >= $height ? 0 : 1}]
    set other [expr {1 - $axis}]
    # lsort is a merge sort, which keeps the order of equal keys
    set located [lsort -integer -index $other $located]
    set located [lsort -integer -index $axis $located]

    # Two groups at least, so that each group's wire is a part of the net's
    set groups [expr {max(2, ([llength $located] + $split_group_size - 1) / $split_group_size)}]
    set size [expr {([llength $located] + $groups - 1) / $groups}]
    set driver_pin [get_pins -quiet [split_pin_name $driver]]
    if {[llength $driver_pin] != 1} {
        set driver_pin [get_pins -quiet [string map {[ \\[ ] \\]} [split_pin_name $driver]]]
    }
    set setup_before [pin_slack_through $driver_pin]
    set made {}
    set entry_groups {}
    for {set g 0} {$g < $groups} {incr g} {
        set members [lrange $located [expr {$g * $size}] [expr {($g + 1) * $size - 1}]]
        if {![llength $members]} continue
        set sx 0
        set sy 0
        set iterms {}
        set names {}
        foreach member $members {
            lassign $member x y iterm
            incr sx $x
            incr sy $y
            lappend iterms $iterm
            lappend names [split_pin_name $iterm]
        }
        set cx [expr {$sx / [llength $members]}]
        set cy [expr {$sy / [llength $members]}]
        lappend made [eco_insert_split $net $iterms $split_cell $cx $cy split_trial_$split_index]
        incr split_index
        lappend entry_groups [list $cx $cy $names]
    }
    # The new nets have no extraction and the old one has lost its loads,
    # so all of them are timed on placement estimates (estimate_nets of
    # eco.tcl). Release 1.2's ECO timed the new nets with no wire at all
    # (net8933 split: 429.0 ps of setup through its driver).
    estimate_nets [concat [list [get_nets -of_objects $driver_pin]] \
        [lmap inst $made { get_nets -of_objects [get_pins [$inst getName]/Y] }]]
    set setup_after [pin_slack_through $driver_pin]
    utl::info FLW 1046 [format "ECO: %s (%d loads) split in %d groups: setup through its driver %.1f ps (was %.1f)" \
        $net_name [llength $loads] [llength $made] $setup_after $setup_before]
    if {$setup_after < $setup_margin} {
        foreach inst $made { eco_remove_split $net $inst }
        estimate_nets [list [get_nets -of_objects $driver_pin]]
        utl::warn FLW 1047 [format "ECO: split of %s taken out: setup %.1f ps under the margin of %d ps" \
            $net_name $setup_after $setup_margin]
        continue
    }
    lappend splits [list [[$driver getInst] getName] [[$driver getMTerm] getName] $split_cell $entry_groups]
    # The split takes the place of a slew buffer beside the same driver
    set slew_buffers [lsearch -all -inline -not -exact -index 0 $slew_buffers [[$driver getInst] getName]]
}
utl::info FLW 1048 [format "ECO: %d nets over %.0f ps of slew split, %d with fewer than %d loads and %d driven from a port left" \
    [llength $splits] $split_threshold $small_nets $split_fanout $port_nets]

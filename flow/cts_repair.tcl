# ------------------------------------------------------------------------
# cts_repair.tcl : SRAM clocks, scan order, then timing repair
# ------------------------------------------------------------------------

set block [ord::get_db_block]

# Port budgets count from the mean clock arrival, which exists only now.
# ORFS has dropped SDC_FILE at this stage, so the path comes under its own
# name.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)

# ------------------------------------------------------------------------
# Far leaf buffers
# ------------------------------------------------------------------------

# Without obstruction awareness a branch point that falls on a macro is
# legalized to the nearest free site, which for the gated trees of the ring
# node can be 80 um from the registers it clocks (run 10: 94 ps of clock
# slew at TT on u_ring_node.ring_write_data[12]). A leaf buffer, one that
# drives only registers, clock gates, macros and the tree's dummy loads, is
# moved with its dummy loads to the register nearest its sinks' centroid
# when that lies more than 40 um away. The long wire then carries one
# buffer input instead of the whole leaf.
#
# A leaf can also hold two groups of registers far apart: the ring node's
# write data registers sit beside the ring ports at the south and north
# edges, and the sink clustering put two of the middle ones (y 101 um) on
# a leaf whose other five sit at y 191 um (run 15: 85.3 ps of clock slew
# at TT on u_ring_node.ring_write_data[4]). Flip-flops more than 40 um
# from the leaf buffer's new place move to a buffer of their own, fed from
# the same net as the leaf buffer and placed at the register nearest their
# centroid.
set far_leaf_limit 40000
set far_leaf_moves 0
set far_sink_splits 0

proc nearest_to_centroid {insts} {
    set sx 0.0
    set sy 0.0
    foreach inst $insts {
        lassign [$inst getLocation] x y
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
    }
    set cx [expr {$sx / [llength $insts]}]
    set cy [expr {$sy / [llength $insts]}]
    set nearest ""
    set nearest_distance 0
    foreach inst $insts {
        lassign [$inst getLocation] x y
        set d [expr {abs($x - $cx) + abs($y - $cy)}]
        if {$nearest eq "" || $d < $nearest_distance} {
            set nearest $inst
            set nearest_distance $d
        }
    }
    return [list $cx $cy $nearest]
}

foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver ""
    set sinks {}
    set dummies {}
    set leaf 1
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal]} {
            set driver $inst
        } elseif {[string match clkload* [$inst getName]]} {
            lappend dummies $inst
        } elseif {[string match clkbuf* [$inst getName]] || [string match delaybuf* [$inst getName]]
                  || [[$inst getMaster] isBlock]} {
            set leaf 0
        } else {
            lappend sinks $inst
        }
    }
    if {!$leaf || $driver eq "" || ![llength $sinks]} continue
    if {![string match clkbuf* [$driver getName]]} continue
    lassign [nearest_to_centroid $sinks] cx cy nearest
    lassign [$driver getLocation] dx dy
    set distance [expr {abs($cx - $dx) + abs($cy - $dy)}]
    if {$distance > $far_leaf_limit} {
        lassign [$nearest getLocation] nx ny
        foreach inst [concat [list $driver] $dummies] {
            $inst setLocation $nx $ny
            $inst setPlacementStatus PLACED
        }
        incr far_leaf_moves
        utl::info FLW 944 [format "%s moved %.1f um to its %d sinks on %s" \
            [$driver getName] [expr {$distance / 1000.0}] [llength $sinks] [$net getName]]
    }

    # Far flip-flops of the leaf
    lassign [$driver getLocation] dx dy
    set far {}
    foreach inst $sinks {
        set master [$inst getMaster]
        if {![$master isSequential] || [string match ICG* [$master getName]]} continue
        lassign [$inst getLocation] x y
        if {abs($x - $dx) + abs($y - $dy) > $far_leaf_limit} { lappend far $inst }
    }
    if {![llength $far]} continue
    set parent [[$driver findITerm A] getNet]
    if {$parent eq "NULL"} continue
    set split [odb::dbInst_create $block [$driver getMaster] clkbuf_split_${far_sink_splits}]
    lassign [nearest_to_centroid $far] fx fy anchor
    lassign [$anchor getLocation] ax ay
    $split setLocation $ax $ay
    $split setPlacementStatus PLACED
    set split_net [odb::dbNet_create $block clknet_split_${far_sink_splits}]
    $split_net setSigType CLOCK
    [$split findITerm A] connect $parent
    [$split findITerm Y] connect $split_net
    foreach inst $far {
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] eq $net} {
                $iterm disconnect
                $iterm connect $split_net
            }
        }
    }
    incr far_sink_splits
    utl::info FLW 946 [format "%d flip-flops of %s more than 40 um from its buffer moved to %s" \
        [llength $far] [$net getName] [$split getName]]
}

# Flip-flops near a split buffer
#
# A flip-flop just inside the 40 um limit stays on its leaf even when a
# split buffer fed from the same net as its leaf buffer sits beside it. In
# the final revision's run 17c two walker table registers 39 um from their
# leaf buffer, and 1 um from such a split buffer, read 61.4 ps of clock
# slew at TT against 60 ps. Where CTS_SPLIT_JOIN is set, a flip-flop more
# than half the limit from its own buffer moves to a split buffer of the
# same parent net that lies within CTS_SPLIT_JOIN um of it and nearer than
# its own, once every split is made; the first such split buffer in the
# order of their creation takes it. The base revision leaves it unset, so that its tree is
# built as before.
set far_sink_joins 0
if {[info exists ::env(CTS_SPLIT_JOIN)] && $::env(CTS_SPLIT_JOIN) ne ""} {
    set join_limit [expr {round($::env(CTS_SPLIT_JOIN) * 1000)}]
    set splits {}
    foreach inst [$block getInsts] {
        if {[string match clkbuf_split_* [$inst getName]]} { lappend splits $inst }
    }
    foreach split $splits {
        set parent [[$split findITerm A] getNet]
        set split_net [[$split findITerm Y] getNet]
        lassign [$split getLocation] sx sy
        foreach parent_iterm [$parent getITerms] {
            if {[$parent_iterm isOutputSignal]} continue
            set buffer [$parent_iterm getInst]
            if {$buffer eq $split || ![string match clkbuf* [$buffer getName]]} continue
            set output [$buffer findITerm Y]
            if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
            set net [$output getNet]
            lassign [$buffer getLocation] bx by
            set moved 0
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} continue
                set inst [$iterm getInst]
                set master [$inst getMaster]
                if {![$master isSequential] || [string match ICG* [$master getName]]} continue
                lassign [$inst getLocation] x y
                set own [expr {abs($x - $bx) + abs($y - $by)}]
                set near [expr {abs($x - $sx) + abs($y - $sy)}]
                if {$own <= $far_leaf_limit / 2 || $near > $join_limit || $near >= $own} continue
                $iterm disconnect
                $iterm connect $split_net
                incr moved
            }
            if {$moved} {
                incr far_sink_joins $moved
                utl::info FLW 947 [format "%d flip-flops of %s moved to %s beside them" \
                    $moved [$net getName] [$split getName]]
            }
        }
    }
}

if {$far_leaf_moves || $far_sink_splits || $far_sink_joins} {
    detailed_placement
}
utl::info FLW 945 "$far_leaf_moves far leaf buffers moved, $far_sink_splits far flip-flop groups split off, $far_sink_joins flip-flops joined a split buffer"

source [file join $::env(DESIGN_DIR) cts_balance.tcl]

# ------------------------------------------------------------------------
# SRAM clock pins
# ------------------------------------------------------------------------

# The macro clock pin takes 25 fF, as much as 25 flip-flops, so each macro
# gets a buffer of its own beside the pin. That buffer hangs on the net
# above the nearest flip-flop's leaf or on one of the two above that, whichever
# clocks the macro nearest 30 ps ahead of the mean register arrival without
# delaying the net's other sinks by more than 10 ps. The macro wants about
# 50 ps of hold on every input, and its read path is the tightest in the
# block, so both gain from the early edge.
set sram_lead  30.0
set sram_index 0
set buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]

# Where no net lands a macro within CTS_SRAM_FEED ps of its target, the
# buffer is fed from a buffer of its own on each candidate net, placed
# beside that net's sink nearest the macro's buffer, so the net takes one
# input more and no long wire. In run 22 the ways' north ends lay 65 um
# from every earlier net's driver, whose other sinks the wire delayed by
# 10.6 to 13.8 ps. The final revision leaves it unset.
set feed_limit ""
if {[info exists ::env(CTS_SRAM_FEED)] && $::env(CTS_SRAM_FEED) ne ""} {
    set feed_limit $::env(CTS_SRAM_FEED)
}
set feed_sizes {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set feed_count 0

proc nearest_input {net x y} {
    set nearest ""
    set nearest_distance 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        lassign [[$iterm getInst] getLocation] ix iy
        set d [expr {abs($ix - $x) + abs($iy - $y)}]
        if {$nearest eq "" || $d < $nearest_distance} {
            set nearest [$iterm getInst]
            set nearest_distance $d
        }
    }
    return $nearest
}

proc add_feed {block master name net x y} {
    set feed [odb::dbInst_create $block $master $name]
    $feed setLocation [expr {$x - [$master getWidth]}] $y
    $feed setPlacementStatus PLACED
    set feed_net [odb::dbNet_create $block [string map {clkbuf_ clknet_} $name]]
    $feed_net setSigType CLOCK
    [$feed findITerm A] connect $net
    [$feed findITerm Y] connect $feed_net
    return [list $feed $feed_net]
}

set sram_choices {}
foreach pair $::sram_clock_partners {
    lassign $pair macro partner
    set sram_pin [[$block findInst $macro] findITerm clk]
    set box [$sram_pin getBBox]

    set buffer [odb::dbInst_create $block $buffer_master clkbuf_sram_${sram_index}_clk]
    $buffer setLocation [expr {[$box xMin] - [$buffer_master getWidth] - 540}] [$box yMin]
    $buffer setPlacementStatus PLACED
    set sram_net [odb::dbNet_create $block clknet_sram_${sram_index}_clk]
    $sram_net setSigType CLOCK
    [$buffer findITerm Y] connect $sram_net
    $sram_pin connect $sram_net
    set buffer_input [$buffer findITerm A]
    set feed_name clkbuf_sram_feed_${sram_index}
    incr sram_index

    set candidates {}
    set net [[[$block findInst $partner] findITerm CLK] getNet]
    for {set level 0} {$level < 3} {incr level} {
        set driver [driver_of $net]
        if {$driver eq "" || ![string match clkbuf* [$driver getName]]} break
        set net [[$driver findITerm A] getNet]
        if {$net eq "NULL"} break
        lappend candidates $net
    }

    set target [expr {$clock_mean - $sram_lead}]
    set best ""
    set best_error 0.0
    foreach net $candidates {
        set others [get_pins -of_objects [get_nets [$net getName]] -filter "direction == input"]
        set before [lmap pin $others { sta::pin_property $pin arrival_max_rise }]
        $buffer_input connect $net
        estimate_parasitics -placement
        set sram_arrival [sta::pin_property [get_pins $macro/clk] arrival_max_rise]
        set shift 0.0
        foreach pin $others old $before {
            set shift [expr {max($shift, [sta::pin_property $pin arrival_max_rise] - $old)}]
        }
        set error [expr {abs($sram_arrival - $target)}]
        if {$shift > 10.0} { set error [expr {$error + 1000.0}] }
        utl::info FLW 943 [format "%s from %s: %.1f ps, others later by %.1f ps" \
            $macro [$net getName] $sram_arrival $shift]
        if {$best eq "" || $error < $best_error} {
            set best $net
            set best_error $error
        }
        $buffer_input disconnect
    }

    # Feed buffer
    set feed_best ""
    if {$feed_limit ne "" && $best_error > $feed_limit} {
        set feed_error $best_error
        lassign [$buffer getLocation] bx by
        foreach net $candidates {
            set anchor [nearest_input $net $bx $by]
            lassign [$anchor getLocation] ax ay
            set others [get_pins -of_objects [get_nets [$net getName]] -filter "direction == input"]
            set before [lmap pin $others { sta::pin_property $pin arrival_max_rise }]
            foreach size $feed_sizes {
                set master [[ord::get_db] findMaster $size]
                lassign [add_feed $block $master $feed_name $net $ax $ay] feed feed_net
                $buffer_input connect $feed_net
                estimate_parasitics -placement
                set sram_arrival [sta::pin_property [get_pins $macro/clk] arrival_max_rise]
                set shift 0.0
                foreach pin $others old $before {
                    set shift [expr {max($shift, [sta::pin_property $pin arrival_max_rise] - $old)}]
                }
                set error [expr {abs($sram_arrival - $target)}]
                if {$shift > 10.0} { set error [expr {$error + 1000.0}] }
                utl::info FLW 952 [format "%s from %s through %s beside %s: %.1f ps, others later by %.1f ps" \
                    $macro [$net getName] $size [$anchor getName] $sram_arrival $shift]
                if {$error < $feed_error} {
                    set feed_best [list $net $master $anchor]
                    set feed_error $error
                }
                $buffer_input disconnect
                odb::dbInst_destroy $feed
                odb::dbNet_destroy $feed_net
            }
        }
        if {$feed_best eq ""} {
            utl::info FLW 954 [format "%s: no feed buffer beats %s (%.1f ps off its target)" \
                $macro [$best getName] $best_error]
        }
    }

    set feed ""
    set feed_net ""
    if {$feed_best ne ""} {
        lassign $feed_best net master anchor
        lassign [$anchor getLocation] ax ay
        lassign [add_feed $block $master $feed_name $net $ax $ay] feed feed_net
        $buffer_input connect $feed_net
        estimate_parasitics -placement
        incr feed_count
        utl::info FLW 953 "$macro clocked from [$net getName] through $feed_name ([$master getName])"
    } else {
        $buffer_input connect $best
        utl::info FLW 942 "$macro clocked from [$best getName]"
    }
    lappend sram_choices [list $macro $buffer $feed_name $candidates $feed $feed_net]
}

# ------------------------------------------------------------------------
# SRAM clock pins at both corners
# ------------------------------------------------------------------------

# The choice above judges the slow corner alone. A clock wire's delay is
# the same at both corners while the cells' shrinks at FF, so a macro
# clocked over a long wire loses its lead at FF against the register tree,
# whose delay is mostly cells.
# Each macro is judged here by its lead at SS (the late arrival over both
# corners) and at FF (the early one). One that lies inside the window at
# both keeps its clock. Any other is clocked afresh: straight from one of
# the four nets above its partner flip-flop's leaf, or through a feed
# buffer of each size on one of them, placed beside that net's sink
# nearest the macro or beside the net's driver. A feed beside the driver
# takes the long wire off the shared net and drives it alone, which turns
# wire delay into cell delay. The one whose worse corner lies nearest the
# window's centre wins, unless it delays the net's other sinks by more than
# 10 ps.
set ::sram_window_centre 20.0
estimate_parasitics -placement
set sram_flops [lmap pin [all_registers -clock_pins -clock clk] {
    expr {[[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] getType] eq "BLOCK" ? [continue] : $pin}
}]
set ::sram_mean_slow [mean [lmap pin $sram_flops { sta::pin_property $pin arrival_max_rise }]]
set ::sram_mean_fast [mean [lmap pin $sram_flops { sta::pin_property $pin arrival_min_rise }]]
utl::info FLW 961 [format "clk mean arrival %.1f ps at SS, %.1f ps at FF" $::sram_mean_slow $::sram_mean_fast]

proc sram_leads {macro} {
    set pin [get_pins $macro/clk]
    return [list [expr {$::sram_mean_slow - [sta::pin_property $pin arrival_max_rise]}] \
                 [expr {$::sram_mean_fast - [sta::pin_property $pin arrival_min_rise]}]]
}

# Distance of the worse corner from the window's centre, at most the
# centre itself where the macro lies inside the window at both corners
proc sram_window_error {lead_slow lead_fast} {
    return [expr {max(abs($lead_slow - $::sram_window_centre), abs($lead_fast - $::sram_window_centre))}]
}

set sram_moved 0
foreach entry $sram_choices {
    lassign $entry macro buffer feed_name candidates feed feed_net
    lassign [sram_leads $macro] lead_slow lead_fast
    if {[sram_window_error $lead_slow $lead_fast] <= $::sram_window_centre} {
        utl::info FLW 956 [format "%s %.1f ps ahead at SS and %.1f ps at FF, inside the window" \
            $macro $lead_slow $lead_fast]
        continue
    }
    utl::info FLW 956 [format "%s %.1f ps ahead at SS and %.1f ps at FF, outside the window" \
        $macro $lead_slow $lead_fast]
    set buffer_input [$buffer findITerm A]
    $buffer_input disconnect
    if {$feed ne ""} {
        odb::dbInst_destroy $feed
        odb::dbNet_destroy $feed_net
        incr feed_count -1
    }

    set nets $candidates
    set net [lindex $candidates end]
    while {[llength $nets] < 4} {
        set driver [driver_of $net]
        if {$driver eq "" || ![string match clkbuf* [$driver getName]]} break
        set net [[$driver findITerm A] getNet]
        if {$net eq "NULL"} break
        lappend nets $net
    }

    lassign [$buffer getLocation] bx by
    set choice ""
    set choice_error 0.0
    foreach net $nets {
        set others [get_pins -of_objects [get_nets [$net getName]] -filter "direction == input"]
        set before [lmap pin $others { sta::pin_property $pin arrival_max_rise }]
        set options [list [list direct "" ""]]
        foreach anchor [list [nearest_input $net $bx $by] [driver_of $net]] place {sink driver} {
            if {$anchor eq ""} continue
            foreach size $feed_sizes { lappend options [list $place $size $anchor] }
        }
        foreach option $options {
            lassign $option place size anchor
            if {$place eq "direct"} {
                $buffer_input connect $net
            } else {
                lassign [$anchor getLocation] ax ay
                lassign [add_feed $block [[ord::get_db] findMaster $size] $feed_name $net $ax $ay] feed feed_net
                $buffer_input connect $feed_net
            }
            estimate_parasitics -placement
            lassign [sram_leads $macro] lead_slow lead_fast
            set shift 0.0
            foreach pin $others old $before {
                set shift [expr {max($shift, [sta::pin_property $pin arrival_max_rise] - $old)}]
            }
            set error [sram_window_error $lead_slow $lead_fast]
            if {$shift > 10.0} { set error [expr {$error + 1000.0}] }
            utl::info FLW 957 [format "%s from %s, %s %s: %.1f ps ahead at SS, %.1f ps at FF, others later by %.1f ps" \
                $macro [$net getName] $place $size $lead_slow $lead_fast $shift]
            if {$choice eq "" || $error < $choice_error} {
                set choice [list $net {*}$option]
                set choice_error $error
            }
            $buffer_input disconnect
            if {$place ne "direct"} {
                odb::dbInst_destroy $feed
                odb::dbNet_destroy $feed_net
            }
        }
    }

    lassign $choice net place size anchor
    if {$place eq "direct"} {
        $buffer_input connect $net
        set how "straight"
    } else {
        lassign [$anchor getLocation] ax ay
        lassign [add_feed $block [[ord::get_db] findMaster $size] $feed_name $net $ax $ay] feed feed_net
        $buffer_input connect $feed_net
        incr feed_count
        set how "through $feed_name ($size) beside [$anchor getName]"
    }
    incr sram_moved
    estimate_parasitics -placement
    lassign [sram_leads $macro] lead_slow lead_fast
    set message [format "%s clocked from %s %s: %.1f ps ahead at SS, %.1f ps at FF" \
        $macro [$net getName] $how $lead_slow $lead_fast]
    if {$choice_error > $::sram_window_centre} {
        utl::warn FLW 959 "$message, outside the window"
    } else {
        utl::info FLW 958 $message
    }
}
utl::info FLW 955 "$feed_count SRAM clock feed buffers, $sram_moved SRAM clocks chosen again at both corners"
detailed_placement
estimate_parasitics -placement

# ------------------------------------------------------------------------
# Scan order
# ------------------------------------------------------------------------

source [file join $::env(DESIGN_DIR) scan_reorder.tcl]

# ------------------------------------------------------------------------
# Timing repair
# ------------------------------------------------------------------------

# The SDC is read again so that the port budgets follow the tree as the
# SRAM clocks left it
read_sdc $::env(FLOW_SDC_FILE)
estimate_parasitics -placement

# The platform bars the HB delay cells with every other *xp* cell. One of
# them replaces two or three buffers on a hold path.
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_L]

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

source [file join $::env(DESIGN_DIR) stage_summary.tcl]
stage_summary 4_cts

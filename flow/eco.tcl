# ------------------------------------------------------------------------
# eco.tcl : post-route repair plan on the extracted block
# ------------------------------------------------------------------------

# Reads the routed database with fill (5_route.odb), extracts it as
# sign-off does, swaps cells to a faster threshold flavor where setup or
# slew still misses, keeps the swap off every hold-critical path, and picks
# a delay cell for each endpoint still short of the hold target. The plan
# goes to 5_4_eco_plan.tcl, which eco_route.tcl applies to a fresh copy of
# the routed block. The flavors share one layout apart from their implant,
# so a swap needs no routing. A delay cell, or a buffer for a net whose
# slew the swap cannot mend, is legalized alone in the global-route
# database, and eco_route.tcl then routes the whole block again.
#
# A full buffering repair tried in run 13 routed the whole block again
# (804,912 violations at 30% of iteration 0) and was dropped; slew is
# repaired with a margin before routing (SLEW_MARGIN in config.mk), and
# only the nets left over get a buffer here.

# The SDC is read once the block is extracted (below), so the block is
# loaded with an empty one. OpenSTA can crash after an input delay with a
# reference register is replaced.
source $::env(SCRIPTS_DIR)/load.tcl
close [open [file join $::env(RESULTS_DIR) 5_4_eco_empty.sdc] w]
load_design 5_route.odb 5_4_eco_empty.sdc

set block [ord::get_db_block]
source [file join $::env(DESIGN_DIR) stage_summary.tcl]

# Setup is repaired with this much in hand, and no swapped cell may sit on
# a path whose hold slack at any corner is below the hold guard. Every
# endpoint below the hold target after the swap gets a delay cell
# (specification section 11). The target is low because a delay cell costs
# a detailed route of the whole block in eco_route.tcl.
set setup_margin 20
set hold_guard   $::env(HOLD_SLACK_MARGIN)
set hold_target  1

# ------------------------------------------------------------------------
# Extraction
# ------------------------------------------------------------------------

# Cells that the swap changes keep their wires, so the extraction after the
# swap differs from the one before only in the pins' capacitance.
proc extracted_parasitics {spef} {
    estimate_parasitics -placement
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $spef
    }
}

proc eco_summary {label stage} {
    set setup [sta::worst_slack -max]
    set hold  [sta::worst_slack -min]
    set tns   [sta::total_negative_slack -max]
    set slew  [sta::max_slew_violation_count]
    set cap   [sta::max_capacitance_violation_count]
    utl::info FLW 980 [format "%s: setup %.1f ps (TNS %.1f ps), hold %.1f ps, %d slew and %d capacitance violations" \
        $label $setup $tns $hold $slew $cap]
    stage_summary $stage
}

# Instances on every min path whose slack is below the limit, at any corner
proc hold_path_instances {limit} {
    set names [dict create]
    foreach path [find_timing_paths -path_delay min -group_path_count 100000 \
                      -endpoint_path_count 1 -slack_max $limit] {
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {[get_property $pin is_port]} continue
            dict set names [[[sta::sta_to_db_pin $pin] getInst] getName] 1
        }
    }
    return [dict keys $names]
}

proc wired_nets {block} {
    set wired 0
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        if {[$net getWire] ne "NULL"} { incr wired }
    }
    return $wired
}

# A cell ahead of one load pin, made in the database, with the load on its
# new net. insert_buffer stops with EST-0104 (inconsistent parasitics
# state) once the extraction is read.
proc eco_insert_cell {iterm cell x y name} {
    set block  [ord::get_db_block]
    set inst   [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
    if {$inst eq "NULL"} { utl::error FLW 1034 "ECO: cannot make $cell $name" }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set net [odb::dbNet_create $block net_$name]
    set original [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
    [$inst findITerm A] connect $original
    [$inst findITerm Y] connect $net
    return $inst
}

# The cell ahead of a load pin taken out again, the pin back on its net.
# remove_buffers with a name it cannot match strips every buffer in the
# block.
proc eco_remove_cell {iterm original} {
    set trial_net [$iterm getNet]
    set trial ""
    foreach net_pin [$trial_net getITerms] {
        if {[$net_pin isOutputSignal]} { set trial [$net_pin getInst] }
    }
    $iterm disconnect
    $iterm connect $original
    odb::dbInst_destroy $trial
    odb::dbNet_destroy $trial_net
}

extracted_parasitics [file join $::env(RESULTS_DIR) 5_4_eco_before.spef]

# 5_route.sdc holds the port budgets' reference register as the tree stage
# chose it from placement estimates, so the flow's SDC is read instead. Sign-off chooses again on the
# extracted block, the register nearest the mean arrival, which in run 14
# put qui_purge_valid's hold at +0.3 ps against the flow's -0.5 ps. The
# SDC is read again here so that the repair counts from the same choice.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
eco_summary "extracted before repair" 5_4_eco_before
set wired_before [wired_nets $block]

set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
}

# ------------------------------------------------------------------------
# Hold-critical cells stay as they are
# ------------------------------------------------------------------------

# Run 13's swap, without this, sped up a scan path to -6.9 ps of hold at
# the fast corner. Cells on paths within the guard are kept out.
set protected [hold_path_instances $hold_guard]
foreach name $protected { [$block findInst $name] setDoNotTouch 1 }
utl::info FLW 988 "ECO: [llength $protected] cells on min paths under $hold_guard ps kept out of the swap"

# ------------------------------------------------------------------------
# Threshold swap for setup and slew
# ------------------------------------------------------------------------

# Cells are swapped in the database, with the extraction's parasitics kept.
# repair_timing's own threshold swap was tried in run 13 and here: it needs
# an incremental global route open, and with that open it left 30 to 35
# nets of the swapped cells without wires.
proc flavor_twin {master_name} {
    if {![regexp {^(.*)_ASAP7_75t_(L|R)$} $master_name -> base]} { return "" }
    # Flip-flops, latches and clock gates stay on LVT (run 17's final ECO
    # swapped a scan flip-flop that drove a slow net)
    if {[regexp {^(DFF|SDF|DHL|DLL|ICG)} $base]} { return "" }
    set twin ${base}_ASAP7_75t_SL
    # One library cell a corner
    set cells [get_lib_cells -quiet $twin]
    if {[llength $cells] == 0} { return "" }
    if {[get_property [lindex $cells 0] dont_use]} { return "" }
    return $twin
}

# On each path under the margin, the slowest cell that has a faster twin
proc slowest_swappable {path} {
    set previous_pin ""
    set previous_arrival 0.0
    set best ""
    set best_delay -1.0
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        if {![get_property $pin is_port] && [get_property $pin direction] eq "output" && $previous_pin ne ""} {
            set iterm [sta::sta_to_db_pin $pin]
            set inst [$iterm getInst]
            set delay [expr {$arrival - $previous_arrival}]
            if {![$inst isDoNotTouch] && [flavor_twin [[$inst getMaster] getName]] ne "" && $delay > $best_delay} {
                set best $inst
                set best_delay $delay
            }
        }
        set previous_pin $pin
        set previous_arrival $arrival
    }
    return $best
}

set db [ord::get_db]

# The clock is balanced on the extracted block first (eco_clock.tcl, where
# ECO_CLOCK_SKEW is set), so that the repair below sees the tree as it
# will be
set clock_buffers {}
if {[info exists ::env(ECO_CLOCK_SKEW)] && $::env(ECO_CLOCK_SKEW) ne ""} {
    source [file join $::env(DESIGN_DIR) eco_clock.tcl]
    eco_summary "clock balanced" 5_4_eco_clock
}

set setup_swaps 0
for {set round 1} {$round <= 100} {incr round} {
    set paths [find_timing_paths -path_delay max -group_path_count 1000 \
                   -endpoint_path_count 1 -slack_max $setup_margin]
    if {[llength $paths] == 0} break
    set chosen [dict create]
    foreach path $paths {
        set inst [slowest_swappable $path]
        if {$inst ne ""} { dict set chosen [$inst getName] $inst }
    }
    if {[dict size $chosen] == 0} break
    dict for {name inst} $chosen {
        $inst swapMaster [$db findMaster [flavor_twin [[$inst getMaster] getName]]]
        incr setup_swaps
    }
}
utl::info FLW 985 [format "ECO: %d cells swapped for setup in %d rounds, setup %.1f ps" \
    $setup_swaps $round [sta::worst_slack -max]]

# Drivers of pins over their slew limit get the same swap. The violators
# are read from the slew report, whose every line must parse.
proc slew_violators {report} {
    report_check_types -max_slew -violators > $report
    set pins [dict create]
    set in [open $report]
    foreach line [split [read $in] "\n"] {
        if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)$} $line -> pin]} {
            dict set pins $pin 1
        } elseif {[string match *VIOLATED* $line]} {
            utl::error FLW 992 "Unparsed slew report line: $line"
        }
    }
    close $in
    return [dict keys $pins]
}
set slew_swaps 0
foreach pin [slew_violators [file join $::env(REPORTS_DIR) 5_4_eco_slew.rpt]] {
    set slash [string last / $pin]
    # The report prints bus brackets bare, the database escapes them
    set name [string range $pin 0 [expr {$slash - 1}]]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    }
    if {$inst eq "NULL"} {
        utl::error FLW 993 "Slew violator $pin: no such instance"
    }
    set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set driver [$iterm getInst]
        if {[$driver isDoNotTouch]} continue
        set twin [flavor_twin [[$driver getMaster] getName]]
        if {$twin eq ""} continue
        $driver swapMaster [$db findMaster $twin]
        incr slew_swaps
    }
}
utl::info FLW 989 "ECO: $slew_swaps slew drivers swapped to SLVT"

# Sign-off holds every clock pin to 60 ps of slew at TT. The driver of any
# clock pin over ECO_CLOCK_SLEW ps at TT on this extraction gets its SLVT
# twin, which keeps the tree's wires and moves the leaf's arrival by a few
# picoseconds. The margin under 60 ps covers the route again and sign-off's
# own reading of the same block (specification section 11). Release 1.2's
# guard, 65 ps at SS, left the final block at 59.7 ps at TT.
set clock_slew_limit $::env(ECO_CLOCK_SLEW)
set clock_slew_scene typical
if {$clock_slew_scene ni $::env(CORNERS)} {
    utl::error FLW 1060 "ECO: the clock-pin slew guard needs the $clock_slew_scene corner, not only $::env(CORNERS)"
}

# Worst rising or falling slew of a pin at one corner, from report_slews
proc scene_slew {pin scene} {
    with_output_to_variable report [list report_slews -scenes $scene -digits 2 $pin]
    if {![regexp {\^ [0-9.]+:([0-9.]+) v [0-9.]+:([0-9.]+)} $report -> rise fall]} {
        utl::error FLW 1061 "ECO: unparsed slew report of [get_full_name $pin]: $report"
    }
    return [expr {max($rise, $fall)}]
}

# The guard covers the registers' and the SRAMs' clock pins, which
# all_registers gives, and not the clock gates' inputs. Sign-off read
# release 1.2's base block at 54.0 ps at TT, while run 26's ECO, on a base
# block of the same placement, read 102.1 ps at the clock gate
# u_lookup.u_walker_table.g_entry[1].u_gate_walker.u_icg, 122 um from its
# leaf buffer, and split that leaf, which cost a route again. Pins under
# the limit at every corner are under it at TT.
proc clock_slew_pins {limit scene} {
    set over {}
    set worst 0.0
    foreach pin [all_registers -clock_pins] {
        if {[get_property $pin slew_max] <= $limit} continue
        set slew [scene_slew $pin $scene]
        set worst [expr {max($worst, $slew)}]
        if {$slew > $limit} { lappend over $pin }
    }
    return [list $over $worst]
}

lassign [clock_slew_pins $clock_slew_limit $clock_slew_scene] clock_slew_over clock_slew_before
set clock_swaps 0
foreach pin $clock_slew_over {
    set net [[sta::sta_to_db_pin $pin] getNet]
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set driver [$iterm getInst]
        if {[$driver isDoNotTouch]} continue
        set twin [flavor_twin [[$driver getMaster] getName]]
        if {$twin eq ""} continue
        $driver swapMaster [$db findMaster $twin]
        incr clock_swaps
    }
}
lassign [clock_slew_pins $clock_slew_limit $clock_slew_scene] clock_slew_left clock_slew_after
utl::info FLW 1018 [format "ECO: %d clock pins over %s ps at TT, %d clock drivers swapped to SLVT, %d pins over after (worst %.1f ps before, %.1f ps after)" \
    [llength $clock_slew_over] $clock_slew_limit $clock_swaps [llength $clock_slew_left] $clock_slew_before $clock_slew_after]

foreach name $protected { [$block findInst $name] setDoNotTouch 0 }

# Nets that the plan makes or changes have no extraction, so they are
# timed on placement estimates
proc estimate_nets {nets} {
    foreach net $nets { est::estimate_parasitic_net $net }
    sta::delays_invalid
}

# Worst slew at one corner over the loads of some nets
proc loads_slew {nets scene} {
    set worst 0.0
    foreach net $nets {
        foreach pin [get_pins -of_objects $net -filter "direction == input"] {
            set worst [expr {max($worst, [scene_slew $pin $scene])}]
        }
    }
    return $worst
}

# ------------------------------------------------------------------------
# Leaves still over the clock-pin slew guard
# ------------------------------------------------------------------------

# Where the driver already has its SLVT twin, the loads nearer the far
# pins' centroid than the driver move to a copy of the driver, fed from the
# driver's own input net and placed at that centroid, as the tree stage
# splits far flip-flops (cts_repair.tcl). Release 1.2's final block read
# 59.7 ps at TT on a replay buffer slot's gated leaf, 24 flip-flops over
# 28 um from an SLVT BUFx12.
set leaf_splits {}
set leaf_buffer_names {}
set over_by_driver [dict create]
set driver_pins [dict create]
foreach pin $clock_slew_left {
    set driver_pin [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[llength $driver_pin] != 1} {
        utl::warn FLW 1062 "ECO: the clock pin [get_full_name $pin] over $clock_slew_limit ps at TT has no single driver"
        continue
    }
    dict lappend over_by_driver [get_full_name $driver_pin] $pin
    dict set driver_pins [get_full_name $driver_pin] $driver_pin
}
dict for {driver_name over} $over_by_driver {
    set driver_pin [dict get $driver_pins $driver_name]
    set driver [[sta::sta_to_db_pin $driver_pin] getInst]
    set net [[sta::sta_to_db_pin $driver_pin] getNet]
    set input [$driver findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
        utl::warn FLW 1063 "ECO: the clock driver $driver_name has no input net to feed a copy"
        continue
    }
    set parent [$input getNet]

    set sx 0
    set sy 0
    foreach pin $over {
        lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] x y
        incr sx $x
        incr sy $y
    }
    set cx [expr {$sx / [llength $over]}]
    set cy [expr {$sy / [llength $over]}]
    lassign [$driver getLocation] dx dy
    set loads {}
    set moved {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        lappend loads $iterm
        lassign [[$iterm getInst] getLocation] x y
        if {[[$iterm getInst] isDoNotTouch]} continue
        if {abs($x - $cx) + abs($y - $cy) < abs($x - $dx) + abs($y - $dy)} { lappend moved $iterm }
    }
    foreach pin $over {
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm ni $moved && ![[$iterm getInst] isDoNotTouch]} { lappend moved $iterm }
    }
    if {[llength $moved] == [llength $loads]} {
        utl::warn FLW 1064 "ECO: every load of $driver_name lies nearer its far pins than the driver, and the leaf is not split"
        continue
    }

    set name clkbuf_eco_leaf_[llength $leaf_splits]
    set buffer [odb::dbInst_create $block [$driver getMaster] $name]
    $buffer setLocation $cx $cy
    $buffer setPlacementStatus PLACED
    set leaf_net [odb::dbNet_create $block [string map {clkbuf_ clknet_} $name]]
    $leaf_net setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $leaf_net
    foreach iterm $moved {
        $iterm disconnect
        $iterm connect $leaf_net
    }
    set trial_nets [list [get_nets -of_objects $driver_pin] [get_nets -of_objects [get_pins $name/Y]] \
                        [get_nets -of_objects [get_pins $name/A]]]
    estimate_nets $trial_nets
    set worst [loads_slew [lrange $trial_nets 0 1] $clock_slew_scene]
    if {$worst > $clock_slew_limit} {
        foreach iterm $moved {
            $iterm disconnect
            $iterm connect $net
        }
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $leaf_net
        estimate_nets [list [get_nets -of_objects $driver_pin] [get_nets -of_objects [get_pins -of_objects [get_cells -of_objects $driver_pin] -filter "direction == input"]]]
        utl::warn FLW 1065 [format "ECO: split of %s leaves %.1f ps at TT, over %s ps, and is taken out" \
            $driver_name $worst $clock_slew_limit]
        continue
    }
    lappend leaf_buffer_names $name
    lappend leaf_splits [list [$driver getName] [[$driver getMaster] getName] $cx $cy \
        [lmap iterm $moved { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]]
    utl::info FLW 1066 [format "ECO: %d of the %d loads of %s moved to %s at (%.1f, %.1f), worst %.1f ps at TT" \
        [llength $moved] [llength $loads] $driver_name $name [expr {$cx / 1000.0}] [expr {$cy / 1000.0}] $worst]
}

# ------------------------------------------------------------------------
# Hold check on the new extraction; swaps on failing paths are undone
# ------------------------------------------------------------------------

for {set round 1} {$round <= 3} {incr round} {
    extracted_parasitics [file join $::env(RESULTS_DIR) 5_4_eco_after.spef]
    set undone 0
    foreach name [hold_path_instances 1] {
        set inst [$block findInst $name]
        if {$inst eq "NULL" || ![dict exists $before $name]} continue
        set original [dict get $before $name]
        if {$original eq [[$inst getMaster] getName]} continue
        $inst swapMaster [$db findMaster $original]
        incr undone
    }
    utl::info FLW 990 "ECO hold round $round: $undone swaps undone"
    if {$undone == 0} break
}

# ------------------------------------------------------------------------
# Every net keeps its wire
# ------------------------------------------------------------------------

set swaps [dict create]
set clock_buffer_names [concat [lmap entry $clock_buffers { lindex $entry 3 }] $leaf_buffer_names]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {$name in $clock_buffer_names} continue
    if {![dict exists $before $name]} {
        utl::error FLW 986 "The threshold swap added $name"
    }
    set master [[$inst getMaster] getName]
    if {[dict get $before $name] ne $master} { dict set swaps $name $master }
}
set wired_after [wired_nets $block]
if {$wired_after != $wired_before} {
    utl::error FLW 991 "ECO: $wired_before nets had wires before the swap, $wired_after after"
}

extracted_parasitics [file join $::env(RESULTS_DIR) 5_4_eco_after.spef]
eco_summary "extracted after the swap" 5_4_eco_after

# ------------------------------------------------------------------------
# Buffers for slew
# ------------------------------------------------------------------------

# A net still over its slew limit after the swap gets a BUFx12f beside its
# driver, which takes every load of the net. The final revision's run 17
# left two such nets, whose drivers were already SLVT: a BUFx6f driving 98
# gates over 35 um (349 ps at SS) and a scan flip-flop driving 58 um of wire
# (333 ps). The buffers are routed with the delay cells.
set slew_buffer_cell BUFx12f_ASAP7_75t_L
set slew_drivers [dict create]
foreach pin [slew_violators [file join $::env(REPORTS_DIR) 5_4_eco_slew_after.rpt]] {
    set slash [string last / $pin]
    set name [string range $pin 0 [expr {$slash - 1}]]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    }
    if {$inst eq "NULL"} {
        utl::error FLW 1011 "Slew violator $pin: no such instance"
    }
    set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
    if {$net eq "NULL"} continue
    if {[$net getSigType] eq "CLOCK"} {
        utl::error FLW 1012 "Slew violator $pin is on the clock net [$net getName], which the tree stage owns"
    }
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} {
        utl::error FLW 1013 "Slew violator $pin: its net [$net getName] has no driving cell"
    }
    dict set slew_drivers [list [[$driver getInst] getName] [[$driver getMTerm] getName]] 1
}
set slew_buffers {}
foreach driver [dict keys $slew_drivers] {
    lappend slew_buffers [list {*}$driver $slew_buffer_cell]
}
utl::info FLW 1014 "ECO: [llength $slew_buffers] nets over their slew limit get a buffer beside the driver"

# ------------------------------------------------------------------------
# Delay cells for hold
# ------------------------------------------------------------------------

# Each endpoint under the hold target at any corner gets one delay cell
# ahead of its input pin, the smallest that lifts its hold to the target
# while its setup keeps the swap's margin. The trial cell is placed on the
# endpoint and its two short nets go unannotated, which the extraction of
# the rerouted block then settles.
set delay_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_L]

proc pin_slack {pin side} {
    set path [find_timing_paths -path_delay $side -to $pin -group_path_count 1]
    if {![llength $path]} { return 1e6 }
    return [get_property [lindex $path 0] slack]
}

# Each search frees the paths of the one before, so the endpoints are
# collected first
set delays {}
set short_endpoints {}
foreach path [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
                  -slack_max $hold_target] {
    lappend short_endpoints [get_property $path endpoint]
}
foreach pin $short_endpoints {
    set name [get_full_name $pin]
    set hold_before [pin_slack $pin min]
    set iterm [sta::sta_to_db_pin $pin]
    set original_net [$iterm getNet]
    lassign [[$iterm getInst] getLocation] x y
    set fixed 0
    foreach cell $delay_cells {
        set index [llength $delays]
        eco_insert_cell $iterm $cell $x $y hold_eco_$index
        set hold  [pin_slack $pin min]
        set setup [pin_slack $pin max]
        utl::info FLW 995 [format "ECO: %s with %s: hold %.1f ps (was %.1f), setup %.1f ps" \
            $name $cell $hold $hold_before $setup]
        if {$hold >= $hold_target && $setup >= $setup_margin} {
            lappend delays [list $name $cell]
            set fixed 1
            break
        }

        eco_remove_cell $iterm $original_net
        if {$setup < $setup_margin} break
    }
    if {!$fixed} {
        utl::error FLW 996 [format "ECO: no delay cell lifts %s (hold %.1f ps) to %d ps with setup kept" \
            $name $hold_before $hold_target]
    }
}
utl::info FLW 997 "ECO: [llength $delays] delay cells planned for hold"

# Wide nets near their slew limit are split near their loads
# (eco_split.tcl, where ECO_SLEW_SPLIT is set)
set splits {}
if {[info exists ::env(ECO_SLEW_SPLIT)] && $::env(ECO_SLEW_SPLIT) ne ""} {
    source [file join $::env(DESIGN_DIR) eco_split.tcl]
}
eco_summary "planned" 5_4_eco_plan

# ------------------------------------------------------------------------
# Plan
# ------------------------------------------------------------------------

set plan [open [file join $::env(RESULTS_DIR) 5_4_eco_plan.tcl] w]
dict for {name master} $swaps {
    puts $plan [list swap $name $master]
}
foreach entry $delays {
    puts $plan [list delay {*}$entry]
}
foreach entry $slew_buffers {
    puts $plan [list slew {*}$entry]
}
foreach entry $clock_buffers {
    puts $plan [list clock {*}[lrange $entry 0 2]]
}
foreach entry $splits {
    puts $plan [list split {*}$entry]
}
foreach entry $leaf_splits {
    puts $plan [list leaf {*}$entry]
}
close $plan
utl::info FLW 987 "ECO: [dict size $swaps] threshold swaps, [llength $delays] delay cells, [llength $slew_buffers] slew buffers, [llength $clock_buffers] SRAM clock buffers, [llength $splits] split nets and [llength $leaf_splits] split clock leaves written to the plan"

# The final report counts port budgets from the same reference register
write_sdc [file join $::env(RESULTS_DIR) 6_1_fill.sdc]

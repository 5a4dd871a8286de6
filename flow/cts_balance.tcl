# ------------------------------------------------------------------------
# cts_balance.tcl : early branch for late clock leaves
# ------------------------------------------------------------------------

# The H-tree spans the whole bounding box of the L, and the strip north of
# ways 0 to 3 falls into one of its last sub-regions together with the
# channels beside those macros. Its leaf buffers hang on one long net and
# arrive well after the rest. They are moved here to a branch buffer of
# their own, fed from whichever ancestor net brings them nearest the mean.

set block  [ord::get_db_block]
set margin 40.0

proc register_arrivals {clock} {
    set arrivals {}
    foreach pin [all_registers -clock_pins -clock $clock] {
        set arrival [sta::pin_property $pin arrival_max_rise]
        if {[string is double -strict $arrival] && abs($arrival) < 1e6} {
            lappend arrivals $arrival
        }
    }
    return $arrivals
}

proc mean {values} {
    set sum 0.0
    foreach value $values { set sum [expr {$sum + $value}] }
    return [expr {$sum / [llength $values]}]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return ""
}

proc output_arrival {inst} {
    return [sta::pin_property [get_pins [$inst getName]/Y] arrival_max_rise]
}

estimate_parasitics -placement
set clock_mean [mean [register_arrivals clk]]

# ------------------------------------------------------------------------
# Late leaves
# ------------------------------------------------------------------------

set late {}
foreach inst [$block getInsts] {
    if {![string match clkbuf_leaf_*_clk_regs [$inst getName]]} continue
    if {[output_arrival $inst] > $clock_mean + $margin} { lappend late $inst }
}
utl::info FLW 970 [format "clk mean arrival %.1f ps, %d leaf buffers later than %.0f ps past it" \
    $clock_mean [llength $late] $margin]

# Grouped by parent net, so that each branch serves one region
set groups [dict create]
foreach leaf $late {
    dict lappend groups [[[$leaf findITerm A] getNet] getName] $leaf
}

set master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set index 0
dict for {parent_name leaves} $groups {

    # Branch buffer at the centroid of the group
    set sum_x 0
    set sum_y 0
    foreach leaf $leaves {
        lassign [$leaf getLocation] x y
        incr sum_x $x
        incr sum_y $y
    }
    set count  [llength $leaves]
    set branch [odb::dbInst_create $block $master clkbuf_branch_${index}_clk_regs]
    $branch setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
    $branch setPlacementStatus PLACED
    set branch_net [odb::dbNet_create $block clknet_branch_${index}_clk_regs]
    $branch_net setSigType CLOCK
    [$branch findITerm Y] connect $branch_net
    incr index

    # Ancestors from the group's own parent to the root
    set net [$block findNet $parent_name]
    set ancestors [list $net]
    while {1} {
        set driver [driver_of $net]
        if {$driver eq "" || ![string match clkbuf* [$driver getName]]} break
        set net [[$driver findITerm A] getNet]
        if {$net eq "NULL"} break
        lappend ancestors $net
    }
    foreach leaf $leaves {
        [$leaf findITerm A] disconnect
        [$leaf findITerm A] connect $branch_net
    }

    # Try each ancestor and keep the one that lands the group nearest the mean
    set sinks [get_pins -of_objects [get_nets -of_objects [lmap leaf $leaves { get_pins [$leaf getName]/Y }]] \
        -filter "direction == input"]
    set best ""
    set best_error 0.0
    foreach parent $ancestors {
        [$branch findITerm A] connect $parent
        estimate_parasitics -placement
        set group_mean [mean [lmap pin $sinks { sta::pin_property $pin arrival_max_rise }]]
        set error [expr {abs($group_mean - $clock_mean)}]
        utl::info FLW 971 [format "%s, %d leaves: from %s at %.1f ps" [$branch getName] $count \
            [$parent getName] $group_mean]
        if {$best eq "" || $error < $best_error} {
            set best $parent
            set best_error $error
        }
        [$branch findITerm A] disconnect
    }
    [$branch findITerm A] connect $best
    utl::info FLW 972 "[$branch getName] fed from [$best getName]"
}

if {[llength $late]} {
    detailed_placement
    estimate_parasitics -placement
    set arrivals [lsort -real [register_arrivals clk]]
    utl::info FLW 973 [format "clk arrivals now %.1f to %.1f ps, mean %.1f ps" \
        [lindex $arrivals 0] [lindex $arrivals end] [mean $arrivals]]
}

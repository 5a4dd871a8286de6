# ------------------------------------------------------------------------
# cts_balance.tcl : late leaves and early gated branches of clk
# ------------------------------------------------------------------------

# The H-tree spans the whole bounding box of the L, so the leaves in its
# last sub-regions arrive late, and the clock gates hang high in the tree
# with only a leaf level below them, so their registers arrive early. Late
# leaves are moved to a branch buffer fed from an earlier ancestor net, and
# each early gated branch gets a buffer stage after its gate. Both are
# judged by the mean arrival of the registers that a net clocks.

set block  [ord::get_db_block]
set late_margin  $::env(CTS_LATE_MARGIN)
set early_margin $::env(CTS_EARLY_MARGIN)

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

# Clock pins of the flip-flops below a net, through buffers and gates
proc register_pins_below {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[string match clkload* [$inst getName]] || [$master isBlock]} continue
        if {[$master isSequential] && ![string match ICG* [$master getName]]} {
            lappend pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
            continue
        }
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend pins {*}[register_pins_below [$output getNet]]
            }
        }
    }
    return $pins
}

proc pins_mean {pins} {
    return [mean [lmap pin $pins { sta::pin_property $pin arrival_max_rise }]]
}

estimate_parasitics -placement
set clock_mean [mean [register_arrivals clk]]

# ------------------------------------------------------------------------
# Late leaves
# ------------------------------------------------------------------------

set late {}
foreach inst [$block getInsts] {
    if {![string match clkbuf_leaf_*_clk_regs [$inst getName]]} continue
    set pins [register_pins_below [[$inst findITerm Y] getNet]]
    if {![llength $pins]} continue
    if {[pins_mean $pins] > $clock_mean + $late_margin} { lappend late $inst }
}
utl::info FLW 970 [format "clk mean arrival %.1f ps, %d leaves later than %.0f ps past it" \
    $clock_mean [llength $late] $late_margin]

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
    set sinks [register_pins_below $branch_net]
    set best ""
    set best_error 0.0
    foreach parent $ancestors {
        [$branch findITerm A] connect $parent
        estimate_parasitics -placement
        set group_mean [pins_mean $sinks]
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

# ------------------------------------------------------------------------
# Early gated branches
# ------------------------------------------------------------------------

# A buffer after the gate delays the whole branch. Up to three are stacked
# while the branch stays more than the margin ahead of the mean.
set delayed 0
estimate_parasitics -placement
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set gate_clocks [lmap clock [get_property [get_pins [$inst getName]/CLK] clocks] { get_name $clock }]
    if {"clk" ni $gate_clocks} continue
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated eq "NULL"} continue
    set pins [register_pins_below $gated]
    if {![llength $pins]} continue
    lassign [$inst getLocation] x y
    for {set stage 0} {$stage < 3} {incr stage} {
        set branch_mean [pins_mean $pins]
        if {$branch_mean >= $clock_mean - $early_margin} break
        set net [[$inst findITerm GCLK] getNet]
        insert_buffer -net [get_nets [$net getName]] -buffer_cell BUFx12_ASAP7_75t_L \
            -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
            -buffer_name clkbuf_gate_clk -net_name clknet_gate_clk

        # insert_buffer appends a number to the names, so the buffer is
        # found as the gate's only load
        set gate_net [[$inst findITerm GCLK] getNet]
        set loads [lmap iterm [$gate_net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
        if {[llength $loads] != 1} {
            utl::error FLW 976 "[$inst getName]: [llength $loads] loads after the buffer, expected 1"
        }
        set buffer [[lindex $loads 0] getInst]
        $gate_net setSigType CLOCK
        [[$buffer findITerm Y] getNet] setSigType CLOCK
        incr delayed
        estimate_parasitics -placement
        utl::info FLW 974 [format "%s: branch at %.1f ps, buffer %s added" \
            [$inst getName] $branch_mean [$buffer getName]]
    }
}
utl::info FLW 975 "$delayed buffers added after early clock gates"

if {[llength $late] || $delayed} {
    detailed_placement
    estimate_parasitics -placement
    set arrivals [lsort -real [register_arrivals clk]]
    utl::info FLW 973 [format "clk arrivals now %.1f to %.1f ps, mean %.1f ps" \
        [lindex $arrivals 0] [lindex $arrivals end] [mean $arrivals]]
}

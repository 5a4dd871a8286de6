# ------------------------------------------------------------------------
# eco_clock.tcl : clk skew and SRAM clock lead on the extracted block
# ------------------------------------------------------------------------

# Sourced by eco.tcl where ECO_CLOCK_SKEW is set (ECO_CLOCK_ARGS of
# flow.mk, for both revisions). The tree stage balances the tree on placement estimates,
# which differ from the extracted block's arrivals by 7 ps (one standard
# deviation) and by up to 34 ps on one register. Run 18 read 74.4 ps of clk
# skew at SS on the base's routed block and 72.1 ps on the final
# revision's: there the large-frame array's gated branches, in the crowded
# south-west corner, came out about 15 ps later against the other branches
# than the tree stage had estimated. Here the arrivals are those of the
# extracted block. A plan of swaps alone keeps every wire; one that adds
# cells routes the whole block again from its global route, which moved
# the final revision's register arrivals in run 18 by 0.9 ps (one standard
# deviation) and at most 7 ps.
#
# - Late registers: while the flip-flops' arrivals spread over more than
#   ECO_CLOCK_SKEW ps at SS, the latest flip-flop's clock path gets an SLVT
#   twin for one buffer, the one nearest the register first. A swap is
#   kept only if it makes that register earlier and leaves no register
#   earlier than the earliest was. The swap keeps every wire.
# - SRAM clocks: each SRAM clock pin is judged by its lead on the
#   flip-flops' mean at SS and at FF, which differ the more the longer
#   the wire on the macro's clock path, since a wire's delay does not
#   shrink at FF as the register tree's cells do.
#   A pin outside 5 to 35 ps at either corner is acted on: one early at
#   either corner gets a buffer beside its driver, the one of
#   eco_sram_cells that brings the worse corner nearest ECO_SRAM_LEAD ps
#   while the paths from the macro keep the setup margin, and the buffer
#   is routed with the delay cells; one late at either corner gets its
#   driver's SLVT twin, which keeps its wires, if that brings the worse
#   corner nearer.
#
# Arrivals are taken as the clock report takes them: the rising edge,
# without the SDC's derating. The late arrival over the loaded corners is
# the slow corner's. The fast corner's lead is taken from the early
# arrivals, the earliest over the loaded corners, which can differ from
# the clock report's late arrivals at FF by a few ps; the ECO's window of
# 5 to 35 ps lies inside the report's 0 to 40 ps to leave room for that.

set eco_clock_skew  $::env(ECO_CLOCK_SKEW)
set eco_sram_cells  {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx12_ASAP7_75t_L}

# Flip-flop clock pins of clk as {arrival pin} pairs, and the SRAM clock
# pins apart
proc eco_clock_arrivals {} {
    set flops {}
    set srams {}
    foreach pin [all_registers -clock_pins -clock clk] {
        set arrival [sta::pin_property $pin arrival_max_rise]
        if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
            utl::error FLW 1020 "ECO clock: [get_full_name $pin] has no clock arrival"
        }
        set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        if {[[$inst getMaster] getType] eq "BLOCK"} {
            lappend srams [list $arrival $pin]
        } else {
            lappend flops [list $arrival $pin]
        }
    }
    return [list [lsort -real -index 0 $flops] $srams]
}

proc eco_clock_mean {flops} {
    set sum 0.0
    foreach entry $flops { set sum [expr {$sum + [lindex $entry 0]}] }
    return [expr {$sum / [llength $flops]}]
}

# Buffers and inverters on a register's clock path, nearest the register
# first, through clock gates (which keep LVT) up to the clock port
proc eco_clock_path_buffers {pin} {
    set buffers {}
    set net [[sta::sta_to_db_pin $pin] getNet]
    for {set depth 0} {$depth < 40 && $net ne "NULL"} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} break
        set master [[$driver getMaster] getName]
        if {[regexp {^(BUF|INV|HB)} $master]} {
            lappend buffers $driver
            set input [$driver findITerm A]
        } elseif {[string match ICG* $master]} {
            set input [$driver findITerm CLK]
        } else {
            break
        }
        if {$input eq "NULL"} break
        set net [$input getNet]
    }
    return $buffers
}

unset_timing_derate

# ------------------------------------------------------------------------
# Late registers
# ------------------------------------------------------------------------

lassign [eco_clock_arrivals] flops srams
set first_min [lindex $flops 0 0]
set first_max [lindex $flops end 0]
utl::info FLW 1021 [format "ECO clock: clk %.1f to %.1f ps at SS, skew %.1f ps, target %.1f ps" \
    $first_min $first_max [expr {$first_max - $first_min}] $eco_clock_skew]

set clock_swaps 0
set rejected [dict create]
for {set round 0} {$round < 400} {incr round} {
    set minimum [lindex $flops 0 0]
    lassign [lindex $flops end] maximum latest
    if {$maximum - $minimum <= $eco_clock_skew} break
    set swapped 0
    foreach buffer [eco_clock_path_buffers $latest] {
        set name [$buffer getName]
        if {[dict exists $rejected $name]} continue
        set original [[$buffer getMaster] getName]
        set twin [flavor_twin $original]
        if {$twin eq ""} continue
        $buffer swapMaster [$db findMaster $twin]
        lassign [eco_clock_arrivals] trial trial_srams
        set new_min [lindex $trial 0 0]
        set new_latest [sta::pin_property $latest arrival_max_rise]
        if {$new_min >= $minimum - 0.5 && $new_latest < $maximum - 0.5} {
            set flops $trial
            set srams $trial_srams
            incr clock_swaps
            set swapped 1
            utl::info FLW 1022 [format "ECO clock: %s to %s, %s %.1f to %.1f ps" $name $twin \
                [get_full_name $latest] $maximum $new_latest]
            break
        }
        $buffer swapMaster [$db findMaster $original]
        dict set rejected $name 1
    }
    if {!$swapped} {
        utl::warn FLW 1023 [format "ECO clock: no swap makes %s (%.1f ps) earlier without an earlier register" \
            [get_full_name $latest] $maximum]
        break
    }
}
set minimum [lindex $flops 0 0]
set maximum [lindex $flops end 0]
set clock_mean [eco_clock_mean $flops]
utl::info FLW 1024 [format "ECO clock: %d clock buffers swapped to SLVT, clk %.1f to %.1f ps at SS, skew %.1f ps, mean %.1f ps" \
    $clock_swaps $minimum $maximum [expr {$maximum - $minimum}] $clock_mean]

# ------------------------------------------------------------------------
# Early SRAM clocks
# ------------------------------------------------------------------------

# The trial buffer (eco_insert_cell in eco.tcl) sits on the driver. Its
# two nets go unannotated, which the extraction of the rerouted block then
# settles.
proc eco_clock_macro_setup {macro} {
    set paths [find_timing_paths -path_delay max -from [get_cells $macro] -group_path_count 1]
    if {![llength $paths]} { return 1e6 }
    return [get_property [lindex $paths 0] slack]
}

# Each SRAM clock pin is judged by its lead at SS (the late arrival over
# the loaded corners) and at FF (the early one), since a clock wire's
# delay stays the same at FF while the cells' shrinks. A pin is acted on
# when either lead lies outside 5 to 35 ps, 5 ps inside the window at each
# end, which leaves room for the route again. A trial is kept only if it
# brings the worse corner nearer ECO_SRAM_LEAD ps, the window's centre.
set eco_sram_band_low  5
set eco_sram_band_high 35
set clock_mean_fast [eco_clock_mean [lmap entry $flops {
    list [sta::pin_property [lindex $entry 1] arrival_min_rise]
}]]
utl::info FLW 1053 [format "ECO clock: clk mean %.1f ps at SS, %.1f ps at FF" $clock_mean $clock_mean_fast]

proc eco_sram_leads {pin} {
    return [list [expr {$::eco_clock_mean_slow - [sta::pin_property $pin arrival_max_rise]}] \
                 [expr {$::eco_clock_mean_fast - [sta::pin_property $pin arrival_min_rise]}]]
}
proc eco_sram_error {leads} {
    lassign $leads slow fast
    return [expr {max(abs($slow - $::env(ECO_SRAM_LEAD)), abs($fast - $::env(ECO_SRAM_LEAD)))}]
}
set ::eco_clock_mean_slow $clock_mean
set ::eco_clock_mean_fast $clock_mean_fast

set clock_buffers {}
set sram_swaps 0
foreach entry $srams {
    lassign $entry arrival pin
    set leads [eco_sram_leads $pin]
    lassign $leads lead fast_lead
    set low  [expr {min($lead, $fast_lead)}]
    set high [expr {max($lead, $fast_lead)}]
    if {$low >= $eco_sram_band_low && $high <= $eco_sram_band_high} continue
    set iterm [sta::sta_to_db_pin $pin]
    set macro [[$iterm getInst] getName]
    set net [$iterm getNet]
    set driver ""
    foreach net_pin [$net getITerms] {
        if {[$net_pin isOutputSignal]} { set driver $net_pin }
    }
    if {$driver eq ""} {
        utl::error FLW 1025 "ECO clock: the clock net of $macro has no driving cell"
    }
    set driver_inst [$driver getInst]
    set error [eco_sram_error $leads]
    if {$low < $eco_sram_band_low && $high > $eco_sram_band_high} {
        utl::warn FLW 1054 [format "ECO clock: %s %.1f ps ahead at SS and %.1f ps at FF, too far apart for one clock edge" \
            $macro $lead $fast_lead]
        continue
    }

    # Late at either corner: the driver's SLVT twin, which keeps its wires
    if {$low < $eco_sram_band_low} {
        set original [[$driver_inst getMaster] getName]
        set twin [flavor_twin $original]
        if {$twin eq ""} {
            utl::warn FLW 1055 [format "ECO clock: %s %.1f ps ahead at SS and %.1f ps at FF, its driver %s has no twin" \
                $macro $lead $fast_lead [$driver_inst getName]]
            continue
        }
        $driver_inst swapMaster [$db findMaster $twin]
        set trial [eco_sram_leads $pin]
        if {[eco_sram_error $trial] < $error} {
            incr sram_swaps
            utl::info FLW 1029 [format "ECO clock: %s %.1f ps ahead at SS and %.1f ps at FF, its driver %s to %s, now %.1f and %.1f ps" \
                $macro $lead $fast_lead [$driver_inst getName] $twin {*}$trial]
        } else {
            $driver_inst swapMaster [$db findMaster $original]
            utl::warn FLW 1056 [format "ECO clock: %s %.1f ps ahead at SS and %.1f ps at FF, the SLVT twin of %s (%.1f and %.1f ps) is no nearer" \
                $macro $lead $fast_lead [$driver_inst getName] {*}$trial]
        }
        continue
    }
    lassign [$driver_inst getLocation] x y

    # Early at either corner: a buffer beside the driver. One buffer is
    # made and each cell tried on it by a master swap: the timer crashed
    # (signal 11 in Search::findTag) on the third of a series of buffers
    # made and taken out again on a macro clock pin
    set index [llength $clock_buffers]
    set buffer [eco_insert_cell $iterm [lindex $eco_sram_cells end] $x $y clkbuf_eco_$index]
    [$iterm getNet] setSigType CLOCK
    set best ""
    set best_error $error
    foreach cell $eco_sram_cells {
        $buffer swapMaster [$db findMaster $cell]
        set trial [eco_sram_leads $pin]
        set setup [eco_clock_macro_setup $macro]
        utl::info FLW 1026 [format "ECO clock: %s with %s: %.1f ps ahead at SS and %.1f ps at FF (was %.1f and %.1f), setup from it %.1f ps" \
            $macro $cell {*}$trial $lead $fast_lead $setup]
        if {$setup < $setup_margin || min([lindex $trial 0], [lindex $trial 1]) < 0} continue
        set trial_error [eco_sram_error $trial]
        if {$trial_error < $best_error} {
            set best $cell
            set best_error $trial_error
        }
    }
    if {$best eq ""} {
        eco_remove_cell $iterm $net
        utl::warn FLW 1027 [format "ECO clock: no buffer brings %s (%.1f ps ahead at SS, %.1f ps at FF) nearer with setup kept" \
            $macro $lead $fast_lead]
        continue
    }

    # The chosen buffer stays, so that the repair that follows times it
    $buffer swapMaster [$db findMaster $best]
    lappend clock_buffers [list [$driver_inst getName] [[$driver getMTerm] getName] $best [$buffer getName]]
    utl::info FLW 1028 [format "ECO clock: %s gets %s (%s) beside %s, %.1f ps ahead at SS and %.1f ps at FF" $macro $best \
        [$buffer getName] [$driver_inst getName] {*}[eco_sram_leads $pin]]
}

utl::info FLW 1030 "ECO clock: [llength $clock_buffers] SRAM clock buffers added, $sram_swaps SRAM clock drivers swapped to SLVT"

# The SDC's derating comes back for the repair that follows
read_sdc $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]

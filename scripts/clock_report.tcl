# ------------------------------------------------------------------------
# clock_report.tcl : clock insertion delay and skew at one corner
# ------------------------------------------------------------------------

foreach name {CLOCK_ODB CLOCK_SDC CLOCK_CORNER CLOCK_LIBS CLOCK_SKEW_LIMIT_PS RING_CLOCK_SKEW_LIMIT_PS
               CLOCK_INSERTION_LIMIT_PS SRAM_LEAD_MIN_PS SRAM_LEAD_MAX_PS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL setup: $name is not set"
        exit 2
    }
}
foreach file [concat $::env(CLOCK_ODB) $::env(CLOCK_SDC) $::env(CLOCK_LIBS)] {
    if {![file exists $file]} {
        puts "FAIL setup: no file $file"
        exit 2
    }
}
set corner $::env(CLOCK_CORNER)

# ------------------------------------------------------------------------
# Design and parasitics
# ------------------------------------------------------------------------

# Each corner runs in a session of its own, as sign-off judges them
foreach library $::env(CLOCK_LIBS) { read_liberty $library }
read_db $::env(CLOCK_ODB)
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]

# The figures are the tree's own, without the SDC's on-chip variation
unset_timing_derate

if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
    if {![file exists $::env(CLOCK_SPEF)]} {
        puts "FAIL setup: no parasitics $::env(CLOCK_SPEF)"
        exit 2
    }
    read_spef $::env(CLOCK_SPEF)
    set parasitics "from [file tail $::env(CLOCK_SPEF)]"

    # A clock net that the SPEF lacks would be timed as an ideal wire
    with_output_to_variable unannotated { report_parasitic_annotation -report_unannotated }
    set missing 0
    foreach line [lrange [split $unannotated \n] 1 end] {
        set name [string trim $line]
        if {$name eq ""} continue
        set pin [get_pins -quiet $name]
        if {$pin eq ""} {
            if {[llength [get_clocks -quiet $name]]} { incr missing }
        } elseif {[llength [get_property $pin clocks]]} {
            # The tree builder's dummy loads (clkload*) drive no wire
            set net [get_nets -quiet -of_objects $pin]
            if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
                incr missing
            }
        }
    }
    if {$missing} {
        puts "FAIL setup: $missing clock net drivers have no parasitics in $::env(CLOCK_SPEF)"
        exit 2
    }
} else {
    source flow/layer_rc.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    set parasitics "estimated from placement, clock wires on M5"
}
puts "Clock tree of [file tail $::env(CLOCK_ODB)] at the $corner corner, parasitics $parasitics"

# ------------------------------------------------------------------------
# Latency at every register and SRAM clock pin
# ------------------------------------------------------------------------

# Latency is the late arrival of the rising edge. The skew is the spread of
# those arrivals over the clock's flip-flops. The SRAM clock pins are meant
# to arrive early (specification section 10.5), so each is judged by its
# lead on the flip-flops' mean instead. report_clock_latency takes the
# earliest sink's early arrival, which reads about 10 ps more.

set limits [dict create clk $::env(CLOCK_SKEW_LIMIT_PS) ring_clk $::env(RING_CLOCK_SKEW_LIMIT_PS)]
set insertion_limit $::env(CLOCK_INSERTION_LIMIT_PS)
set lead_min $::env(SRAM_LEAD_MIN_PS)
set lead_max $::env(SRAM_LEAD_MAX_PS)
set failures 0

foreach clock {clk ring_clk} {
    set srams {}
    set latencies {}
    set untimed {}
    foreach pin [all_registers -clock_pins -clock $clock] {
        set arrival [sta::pin_property $pin arrival_max_rise]
        if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
            lappend untimed [get_full_name $pin]
            continue
        }
        set master [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster]
        if {[$master getType] eq "BLOCK"} {
            lappend srams [list $arrival [get_full_name $pin]]
        } else {
            lappend latencies [list $arrival [get_full_name $pin]]
        }
    }

    set limit [dict get $limits $clock]
    set label "$clock $corner"
    if {![llength $latencies]} {
        puts "FAIL $label: no flip-flop clock pin reached"
        incr failures
        continue
    }
    if {[llength $untimed]} {
        puts "FAIL $label: [llength $untimed] clock pins without an arrival, first [lindex $untimed 0]"
        incr failures
        continue
    }

    set sorted [lsort -real -index 0 $latencies]
    lassign [lindex $sorted 0]   minimum earliest
    lassign [lindex $sorted end] maximum latest
    set sum 0.0
    foreach entry $latencies { set sum [expr {$sum + [lindex $entry 0]}] }
    set mean [expr {$sum / [llength $latencies]}]
    set skew [expr {$maximum - $minimum}]
    set detail [format "%d flip-flops, insertion %.1f / %.1f / %.1f ps (min / mean / max), skew %.1f ps, limit %.0f ps, earliest %s, latest %s" \
        [llength $latencies] $minimum $mean $maximum $skew $limit $earliest $latest]
    if {$skew > $limit} {
        puts "FAIL $label: $detail"
        incr failures
    } else {
        puts "PASS $label: $detail"
    }

    # Insertion is judged at the slow corner, where it is longest
    if {$clock eq "clk" && $corner eq "slow"} {
        set detail [format "mean insertion %.1f ps, limit %.0f ps" $mean $insertion_limit]
        if {$mean > $insertion_limit} {
            puts "FAIL $label insertion: $detail"
            incr failures
        } else {
            puts "PASS $label insertion: $detail"
        }
    }

    foreach entry [lsort -real -index 0 $srams] {
        lassign $entry arrival name
        set lead [expr {$mean - $arrival}]
        set detail [format "%s at %.1f ps, %.1f ps ahead of the flip-flops' mean, window %.0f to %.0f ps" \
            $name $arrival $lead $lead_min $lead_max]
        if {$lead < $lead_min || $lead > $lead_max} {
            puts "FAIL $label SRAM: $detail"
            incr failures
        } else {
            puts "PASS $label SRAM: $detail"
        }
    }
}

# ------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------

if {$failures} {
    puts "clock_report: $failures clocks failed at the $corner corner"
    exit 1
}
puts "clock_report: both clocks passed at the $corner corner"
exit 0

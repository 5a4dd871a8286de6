# ------------------------------------------------------------------------
# global_route.tcl : layer capacity and repair cells before global route
# ------------------------------------------------------------------------

# ------------------------------------------------------------------------
# Layer adjustments
# ------------------------------------------------------------------------

# Over the TLB ways M1 to M4 are macro obstruction, so traffic to the way 4
# and 5 channel crosses way 4 on M6 alone and meets the channel pins at its
# north end. The upper layers keep only a tenth in reserve. M2, M3 and M4
# keep half, 40% and 20%: pin access on them decides detailed routing, and
# with these figures run 10's placement routed globally without overflow
# and started detailed routing with 17,084 violations instead of 23,854.
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.40
set_global_routing_layer_adjustment M4 0.20
set_global_routing_layer_adjustment M5 0.10
set_global_routing_layer_adjustment M6 0.10
set_global_routing_layer_adjustment M7 0.10

# ------------------------------------------------------------------------
# Delay cells for hold repair
# ------------------------------------------------------------------------

# The stage sets DONT_USE_CELLS again after this hook, and its *xp* pattern
# also bars the HB delay cells. The pattern is expanded here without the
# LVT delay cells, so that hold repair keeps them as after the tree.
set barred {}
foreach cell [get_lib_cells $::env(DONT_USE_CELLS)] {
    set name [get_name $cell]
    if {![string match HB*xp67_ASAP7_75t_L $name]} { lappend barred $name }
}
set ::env(DONT_USE_CELLS) [lsort -unique $barred]

# ------------------------------------------------------------------------
# Hold margin of the scan inputs
# ------------------------------------------------------------------------

# A scan input reaches the first register of its chain through its port
# buffer and a wire, with no logic between, and its hold is counted from
# the port budgets' reference register, so the capturing register's clock
# arrival decides it. In run 26's base block the register of scan_in[4],
# behind a walker table entry's clock gate, read +15.0 ps of hold here
# and -8.9 ps on the extracted block, and the one delay cell that the
# post-route ECO gave it cost a detailed route of the whole block again
# (1 h 19 min). Where INPUT_HOLD_MARGIN is set (the base revision,
# flow.mk), these registers' clock pins carry that much more hold
# uncertainty during this stage's repair, and global_route_report.tcl
# takes it off before the stage writes its SDC. The uncertainty set on a
# pin replaces the clock's (10 ps, slider_ioat_clocks.sdc) there, which
# the slack read before and after confirms.
if {[info exists ::env(INPUT_HOLD_MARGIN)] && $::env(INPUT_HOLD_MARGIN) ne ""} {
    set ::scan_input_clock_pins {}
    set ::scan_input_pins {}
    proc scan_input_sta_pin {iterm} {
        set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        set pin [get_pins -quiet $name]
        if {[llength $pin] != 1} { set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]] }
        if {[llength $pin] != 1} { utl::error FLW 1075 "Scan inputs: no timer pin for $name" }
        return $pin
    }
    # From each scan input's net through its buffers to the register pins
    set block [ord::get_db_block]
    set ports 0
    foreach bterm [$block getBTerms] {
        if {![string match {scan_in\[*\]} [$bterm getName]]} { continue }
        incr ports
        set nets [list [$bterm getNet]]
        while {[llength $nets]} {
            set next {}
            foreach net $nets {
                foreach iterm [$net getITerms] {
                    if {[$iterm isOutputSignal]} { continue }
                    set inst [$iterm getInst]
                    set clock [$inst findITerm CLK]
                    if {$clock ne "NULL"} {
                        lappend ::scan_input_pins [scan_input_sta_pin $iterm]
                        lappend ::scan_input_clock_pins [scan_input_sta_pin $clock]
                    } elseif {[string match {BUF*} [[$inst getMaster] getName]] || [string match {HB*} [[$inst getMaster] getName]]} {
                        set out [$inst findITerm Y]
                        if {$out ne "NULL" && [$out getNet] ne "NULL"} { lappend next [$out getNet] }
                    }
                }
            }
            set nets $next
        }
    }
    if {$ports == 0 || [llength $::scan_input_pins] < $ports} {
        utl::error FLW 1070 "Scan inputs: [llength $::scan_input_pins] registers for $ports ports"
    }
    proc scan_input_hold {} {
        set worst 1e6
        foreach pin $::scan_input_pins {
            set path [find_timing_paths -path_delay min -to $pin -group_path_count 1]
            if {[llength $path]} { set worst [expr {min($worst, [get_property [lindex $path 0] slack])}] }
        }
        return $worst
    }
    set before [scan_input_hold]
    set_clock_uncertainty -hold [expr {10.0 + $::env(INPUT_HOLD_MARGIN)}] $::scan_input_clock_pins
    set after [scan_input_hold]
    if {abs($before - $after - $::env(INPUT_HOLD_MARGIN)) > 0.05} {
        utl::error FLW 1071 [format "Scan inputs: the hold margin moved their worst slack from %.1f to %.1f ps, not by %s ps" \
            $before $after $::env(INPUT_HOLD_MARGIN)]
    }
    utl::info FLW 1072 [format "Scan inputs: %d registers repaired with %s ps more hold margin (worst slack %.1f ps, %.1f ps with it)" \
        [llength $::scan_input_pins] $::env(INPUT_HOLD_MARGIN) $before $after]
}

# ------------------------------------------------------------------------
# global_route_report.tcl : routed estimate of timing and area
# ------------------------------------------------------------------------

# The scan inputs' extra hold margin (global_route.tcl) ends with the
# repair, before the stage writes its SDC
if {[info exists ::scan_input_clock_pins]} {
    set before [scan_input_hold]
    unset_clock_uncertainty -hold $::scan_input_clock_pins
    set after [scan_input_hold]
    if {abs($after - $before - $::env(INPUT_HOLD_MARGIN)) > 0.05} {
        utl::error FLW 1073 [format "Scan inputs: taking the hold margin off moved their worst slack from %.1f to %.1f ps" $before $after]
    }
    utl::info FLW 1074 [format "Scan inputs: worst hold slack %.1f ps after the repair" $after]
}

source [file join $::env(DESIGN_DIR) stage_summary.tcl]
stage_summary 5_1_grt

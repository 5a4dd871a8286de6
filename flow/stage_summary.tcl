# ------------------------------------------------------------------------
# stage_summary.tcl : cells, utilization and slack of one stage
# ------------------------------------------------------------------------

# Utilization counts the placed standard cells, taps and clock cells
# included, over the L core less the macros, as check_floorplan.tcl does.
proc stage_summary {stage} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]

    set cells      0
    set hold       0
    set cell_area  0.0
    set macro_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        if {[$master getType] eq "BLOCK"} {
            set macro_area [expr {$macro_area + $area}]
            continue
        }
        if {[$master getType] eq "CORE_SPACER" || [string match DECAP* [$master getName]]} continue
        set cell_area [expr {$cell_area + $area}]
        if {[$master getType] eq "CORE_WELLTAP" || [string match TAPCELL* [$master getName]]} continue
        incr cells
        if {[string match hold* [$inst getName]]} { incr hold }
    }

    set points [[$block getCoreAreaPolygon] getPoints]
    set count  [$points size]
    set twice  0.0
    for {set index 0} {$index < $count} {incr index} {
        set here [$points get $index]
        set next [$points get [expr {($index + 1) % $count}]]
        set twice [expr {$twice + double([$here getX]) * [$next getY] - double([$next getX]) * [$here getY]}]
    }
    set core_area [expr {abs($twice) / 2.0 / $dbu / $dbu}]

    set report [file join $::env(REPORTS_DIR) ${stage}_summary.rpt]
    set out [open $report w]
    puts $out [format "%-14s %d (taps excluded)" cells $cells]
    puts $out [format "%-14s %d" hold_buffers $hold]
    puts $out [format "%-14s %.1f%% (cells %.0f um2, L core %.0f um2, macros %.0f um2)" utilization \
        [expr {100.0 * $cell_area / ($core_area - $macro_area)}] $cell_area $core_area $macro_area]
    foreach corner $::env(CORNERS) {
        foreach {check flag} {setup -max hold -min} {
            puts $out [format "%-14s WNS %8.1f ps  TNS %10.1f ps" "$check $corner" \
                [sta::worst_slack -corner $corner $flag] \
                [sta::total_negative_slack -corner $corner $flag]]
        }
    }
    close $out

    report_checks -path_delay max -group_path_count 10 -format end -digits 1 >> $report
    report_checks -path_delay min -group_path_count 10 -format end -digits 1 >> $report
    report_checks -path_delay max -fields {fanout cap slew} -digits 1 >> $report
    utl::info FLW 960 "Summary of $stage in $report"
}

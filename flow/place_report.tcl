# ------------------------------------------------------------------------
# place_report.tcl : placed timing, cell count and Vt mix
# ------------------------------------------------------------------------

set report [file join $::env(REPORTS_DIR) 3_place_summary.rpt]

set cells 0
set slvt  0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER} || [string match TAPCELL* [$master getName]]} continue
    incr cells
    if {[string match *_SL [$master getName]]} { incr slvt }
}

set out [open $report w]
puts $out [format "cells        %d (taps excluded)" $cells]
puts $out [format "slvt         %d (%.1f%%)" $slvt [expr {100.0 * $slvt / $cells}]]
close $out

report_worst_slack -max -digits 1 >> $report
report_tns -max -digits 1 >> $report
report_checks -path_delay max -group_path_count 20 -format end -digits 1 >> $report
report_checks -path_delay max -fields {fanout cap slew} -digits 1 >> $report

utl::info FLW 930 "Placement summary in $report"

# ------------------------------------------------------------------------
# hold_report.tcl : hold of the final block in one sign-off mode
# ------------------------------------------------------------------------

# Reads 6_final.odb with the final report's SPEF and one mode's SDC
# (HOLD_MODE: func or shift), as sign-off does, and reports the worst hold
# at each corner with the worst port path. Negative hold stops the flow.

# The SDC is read after the SPEF, and OpenSTA can crash after an input
# delay with a reference register is replaced, so the block is loaded with
# an empty one
source $::env(SCRIPTS_DIR)/load.tcl
close [open [file join $::env(RESULTS_DIR) 6_hold_empty.sdc] w]
load_design 6_final.odb 6_hold_empty.sdc

set mode $::env(HOLD_MODE)
set spef [file join $::env(RESULTS_DIR) 6_final.spef]
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
}

# The reference register is chosen on the extracted block, as sign-off
# chooses it
set ::clock_tree_built 1
read_sdc [file join constraints slider_ioat_${mode}.sdc]
set_propagated_clock [all_clocks]

set report [file join $::env(REPORTS_DIR) 6_hold_${mode}.rpt]
set out [open $report w]
set negative 0
foreach corner $::env(CORNERS) {
    set worst [sta::worst_slack -corner $corner -min]
    if {$worst < 0} { incr negative }
    set line [format "%-5s %-4s hold WNS %6.1f ps" $mode $corner $worst]
    # Each search frees the paths of the one before, so every result is
    # read before the next search
    foreach label {input output} {
        if {$label eq "input"} {
            set paths [find_timing_paths -path_delay min -corner $corner -from [all_inputs -no_clocks] \
                           -group_path_count 1]
        } else {
            set paths [find_timing_paths -path_delay min -corner $corner -to [all_outputs] -group_path_count 1]
        }
        if {![llength $paths]} {
            append line ", no $label port path"
            continue
        }
        set path [lindex $paths 0]
        append line [format ", worst %s port path %.1f ps to %s" $label [get_property $path slack] \
            [get_full_name [get_property $path endpoint]]]
    }
    puts $out $line
    utl::info FLW 1010 $line
}
close $out
report_checks -path_delay min -from [all_inputs -no_clocks] -corner fast -format full_clock_expanded -digits 1 >> $report
if {$negative} {
    utl::error FLW 1011 "Negative hold in $mode mode on the final block, see $report"
}

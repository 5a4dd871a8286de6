# ------------------------------------------------------------------------
# final_report.tcl : extracted timing at each corner
# ------------------------------------------------------------------------

# The stock report reads its SPEF once, which leaves the fast corner's hold
# a few ps off sign-off. The kit has one set of extraction rules, so each
# corner reads the same file.
foreach corner $::env(CORNERS) {
    read_spef -corner $corner [file join $::env(RESULTS_DIR) 6_final.spef]
}

source [file join $::env(DESIGN_DIR) stage_summary.tcl]
stage_summary 6_final

# ------------------------------------------------------------------------
# global_route_report.tcl : routed estimate of timing and area
# ------------------------------------------------------------------------

source [file join $::env(DESIGN_DIR) stage_summary.tcl]
stage_summary 5_1_grt

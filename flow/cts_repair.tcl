# ------------------------------------------------------------------------
# cts_repair.tcl : SRAM clocks back on the tree, then timing repair
# ------------------------------------------------------------------------

set block [ord::get_db_block]

# ------------------------------------------------------------------------
# SRAM clock pins
# ------------------------------------------------------------------------

foreach pair $::sram_clock_partners {
    lassign $pair macro partner
    set leaf [[[$block findInst $partner] findITerm CLK] getNet]
    [[$block findInst $macro] findITerm clk] connect $leaf
    utl::info FLW 942 "$macro clocked from [$leaf getName], the leaf of $partner"
}

# ------------------------------------------------------------------------
# Timing repair
# ------------------------------------------------------------------------

# Port budgets count from the mean clock arrival, which exists only now.
# ORFS has dropped SDC_FILE at this stage, so the path comes under its own
# name.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

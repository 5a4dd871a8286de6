# ------------------------------------------------------------------------
# cts_repair.tcl : SRAM clocks, scan order, then timing repair
# ------------------------------------------------------------------------

set block [ord::get_db_block]

# ------------------------------------------------------------------------
# SRAM clock pins
# ------------------------------------------------------------------------

# Each macro is clocked from the net that feeds the leaf buffer of its
# partner flip-flop, one buffer ahead of the stage R registers. The macro
# wants about 50 ps of hold on every input, and the read path from it is
# the tightest in the block, so both gain that buffer's delay. The leaf net
# itself serves when a clock gate drives it.
foreach pair $::sram_clock_partners {
    lassign $pair macro partner
    set leaf [[[$block findInst $partner] findITerm CLK] getNet]
    set clock_net $leaf
    foreach iterm [$leaf getITerms] {
        if {![$iterm isOutputSignal]} continue
        set driver [$iterm getInst]
        if {[string match BUF* [[$driver getMaster] getName]]} {
            set clock_net [[$driver findITerm A] getNet]
        }
    }
    [[$block findInst $macro] findITerm clk] connect $clock_net
    utl::info FLW 942 "$macro clocked from [$clock_net getName], above the leaf of $partner"
}

# ------------------------------------------------------------------------
# Scan order
# ------------------------------------------------------------------------

source [file join $::env(DESIGN_DIR) scan_reorder.tcl]

# ------------------------------------------------------------------------
# Timing repair
# ------------------------------------------------------------------------

# Port budgets count from the mean clock arrival, which exists only now.
# ORFS has dropped SDC_FILE at this stage, so the path comes under its own
# name.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
estimate_parasitics -placement

# The platform bars the HB delay cells with every other *xp* cell. One of
# them replaces two or three buffers on a hold path.
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_L]

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

source [file join $::env(DESIGN_DIR) stage_summary.tcl]
stage_summary 4_cts

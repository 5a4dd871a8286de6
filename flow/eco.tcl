# ------------------------------------------------------------------------
# eco.tcl : slew, setup and hold repair on the routed block
# ------------------------------------------------------------------------

# Reads the routed database with fill (5_route.odb), extracts it, repairs
# what the extracted timing still misses and writes 5_4_eco.odb. It is not
# yet on the path to GDS: neither mode below has given a clean routed block.
# ECO_MODE chooses between a threshold swap and a full repair that routes
# again.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set eco_spef [file join $::env(RESULTS_DIR) 5_4_eco_before.spef]

# ------------------------------------------------------------------------
# Extracted timing before the repair
# ------------------------------------------------------------------------

# Nets that the repair changes have no extracted parasitics: they get the
# placement estimate, which is made first and then overwritten by the SPEF
# for every net that the extraction covers.
proc extracted_parasitics {spef} {
    estimate_parasitics -placement
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $spef
    }
}

source [file join $::env(DESIGN_DIR) stage_summary.tcl]

proc eco_summary {label stage} {
    set setup [sta::worst_slack -max]
    set hold  [sta::worst_slack -min]
    set tns   [sta::total_negative_slack -max]
    set slew  [sta::max_slew_violation_count]
    set cap   [sta::max_capacitance_violation_count]
    utl::info FLW 980 [format "%s: setup %.1f ps (TNS %.1f ps), hold %.1f ps, %d slew and %d capacitance violations" \
        $label $setup $tns $hold $slew $cap]
    stage_summary $stage
}

extracted_parasitics $eco_spef
eco_summary "extracted before repair" 5_4_eco_before

# ECO_MODE vt (the default) swaps threshold flavors for setup and nothing
# else: the flavors share one layout apart from their implant, so the routed
# wires stay as they are and no routing is needed. ECO_MODE full also
# buffers for slew and hold and routes the changed nets again; its detailed
# route in a new session worked on the whole block (run 13: 804,912
# violations at 30% of iteration 0) and is not yet usable.
set eco_mode [expr {[info exists ::env(ECO_MODE)] ? $::env(ECO_MODE) : "vt"}]
if {$eco_mode eq "vt"} {
    unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_L]
    set before [dict create]
    foreach inst [$block getInsts] { dict set before [$inst getName] [[$inst getMaster] getName] }
    # A cell swap marks its nets for the global router, which must hold
    # routes by then or the swap stops on a null grid (signal 11 in
    # GlobalRouter::addDirtyNet). In run 13 the incremental pass left the
    # swapped cells' 35 nets without wires: not yet mended.
    global_route -start_incremental
    repair_timing -setup -setup_margin 20 -repair_tns 100 -sequence vt_swap -verbose
    global_route -end_incremental
    set swapped 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $before $name]} {
            utl::error FLW 986 "The threshold swap added $name"
        }
        if {[dict get $before $name] ne [[$inst getMaster] getName]} { incr swapped }
    }
    utl::info FLW 987 "ECO: $swapped cells swapped to a faster threshold flavor, no routing changed"
    extracted_parasitics [file join $::env(RESULTS_DIR) 5_4_eco_after.spef]
    eco_summary "extracted after repair" 5_4_eco_after
    orfs_write_db [file join $::env(RESULTS_DIR) 5_4_eco.odb]
    file copy -force [file join $::env(RESULTS_DIR) 5_route.sdc] [file join $::env(RESULTS_DIR) 5_4_eco.sdc]
    exit
}

# ------------------------------------------------------------------------
# Snapshot
# ------------------------------------------------------------------------

# A net is routed again when any of its pins changed cell, master or place.
proc net_signature {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend pins [list [$inst getName] [[$iterm getMTerm] getName] \
            [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    foreach bterm [$net getBTerms] { lappend pins [list [$bterm getName]] }
    return [lsort $pins]
}

set signatures [dict create]
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set signatures [$net getName] [net_signature $net]
}

set masters [dict create]
set statuses [dict create]
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
    dict set statuses [$inst getName] [$inst getPlacementStatus]
}

# ------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------

remove_fillers
global_route -start_incremental

# As after the tree: the HB delay cells serve hold repair
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_L]

repair_design_helper
# The changed nets' placement estimate reads a few ps optimistic against
# their extraction, so setup is repaired with 20 ps in hand
repair_timing -setup -setup_margin 20 -repair_tns 100 -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose

# Only new and resized cells move: everything else is locked in place while
# the legalizer runs, then given its status back.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name]} continue
    if {[dict get $masters $name] ne [[$inst getMaster] getName]} continue
    if {[$inst getPlacementStatus] in {PLACED}} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

# ------------------------------------------------------------------------
# Routing of the changed nets
# ------------------------------------------------------------------------

set rerouted 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {[dict exists $signatures $name] && [dict get $signatures $name] eq [net_signature $net]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    incr rerouted
}
set added 0
set resized 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name]} {
        incr added
    } elseif {[dict get $masters $name] ne [[$inst getMaster] getName]} {
        incr resized
    }
}
utl::info FLW 981 "ECO: $added cells added, $resized resized, $rerouted nets to route again"

global_route -end_incremental -congestion_report_file \
    [file join $::env(REPORTS_DIR) congestion_eco.rpt]

set route_args [list \
    -output_drc [file join $::env(REPORTS_DIR) 5_4_eco_drc.rpt] \
    -output_maze [file join $::env(RESULTS_DIR) maze_eco.log] \
    -verbose 1]
if {[env_var_exists_and_non_empty dbProcessNode]} {
    lappend route_args -db_process_node $::env(dbProcessNode)
}
detailed_route {*}$route_args

set drc_report [open [file join $::env(REPORTS_DIR) 5_4_eco_drc.rpt]]
set drc_count [regexp -all -line {^violation type} [read $drc_report]]
close $drc_report
utl::info FLW 983 "ECO detailed route left $drc_count violations"

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

if {![design_is_routed]} {
    utl::error FLW 982 "The ECO left unrouted nets"
}

# ------------------------------------------------------------------------
# Extracted timing after the repair
# ------------------------------------------------------------------------

extracted_parasitics [file join $::env(RESULTS_DIR) 5_4_eco_after.spef]
eco_summary "extracted after repair" 5_4_eco_after

orfs_write_db [file join $::env(RESULTS_DIR) 5_4_eco.odb]
file copy -force [file join $::env(RESULTS_DIR) 5_route.sdc] [file join $::env(RESULTS_DIR) 5_4_eco.sdc]

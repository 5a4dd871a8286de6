# ------------------------------------------------------------------------
# scan_reorder.tcl : scan chains reordered by clock-tree leaf
# ------------------------------------------------------------------------

# Each chain keeps the flip-flops it was given after global placement. Its
# flip-flops on one leaf net are made neighbours, so that most shift paths
# start and end on the same leaf buffer and see almost no skew. Leaves follow
# each other in the old snake order, by the mean position of their flops.
# The first and last flip-flops stay where they were, next to their scan
# ports, because the ports are timed at the core clock in every mode.

set block [ord::get_db_block]

# ------------------------------------------------------------------------
# Chains as stitched
# ------------------------------------------------------------------------

set chains [dict create]
set file [open $::env(SCAN_CHAINS_FILE)]
while {[gets $file line] >= 0} {
    if {![regexp {^(\d+) (\d+) (\S+) (.+)$} $line -> chain position clock name]} continue
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        utl::error FLW 950 "Scan flip-flop $name of chain $chain is missing"
    }
    dict lappend chains $chain [list $position $inst $clock]
}
close $file

# ------------------------------------------------------------------------
# New order
# ------------------------------------------------------------------------

proc leaf_order {entries} {
    set entries [lsort -integer -index 0 $entries]
    set first [lindex $entries 0 1]
    set last  [lindex $entries end 1]

    set leaves [dict create]
    foreach entry [lrange $entries 1 end-1] {
        lassign $entry position inst
        set leaf [[[$inst findITerm CLK] getNet] getName]
        dict lappend leaves $leaf [list $position $inst]
    }

    set keyed {}
    dict for {leaf members} $leaves {
        set sum 0
        foreach member $members { incr sum [lindex $member 0] }
        lappend keyed [list [expr {double($sum) / [llength $members]}] \
                           [lsort -integer -index 0 $members]]
    }

    set ordered [list $first]
    foreach group [lsort -real -index 0 $keyed] {
        foreach member [lindex $group 1] { lappend ordered [lindex $member 1] }
    }
    lappend ordered $last
    return [list $ordered [dict size $leaves]]
}

# ------------------------------------------------------------------------
# Stitching
# ------------------------------------------------------------------------

set report [open [file join $::env(RESULTS_DIR) 4_scan_chains.txt] w]
puts $report "# chain  position  clock  instance"

foreach chain [lsort -integer [dict keys $chains]] {
    set entries [dict get $chains $chain]
    set clock [lindex $entries 0 2]
    lassign [leaf_order $entries] ordered leaf_count

    set previous [[[$block findInst scan_in_buffer_$chain] findITerm Y] getNet]
    set position 0
    foreach inst $ordered {
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
        puts $report "$chain $position $clock [$inst getName]"
        incr position
    }

    # The port hangs on an inverter for odd chains and on a buffer for even
    # ones, as scan_stitch.tcl left it
    set inverter [$block findInst "scan_out_inverter_$chain"]
    if {$inverter eq "NULL"} {
        set inverter [$block findInst "scan_out_buffer_$chain"]
    }
    [$inverter findITerm A] connect $previous
    utl::info FLW 951 "Scan chain $chain on $clock: $position flip-flops on $leaf_count leaf nets"
}
close $report

# ------------------------------------------------------------------------
# block_slacks.tcl : port slacks of the routed block at one corner
# ------------------------------------------------------------------------

foreach name {VIEWS_ODB VIEWS_SPEF VIEWS_LIBS VIEWS_CORNER VIEWS_SDC VIEWS_OUTPUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL setup: $name is not set"
        exit 2
    }
}
foreach file [concat $::env(VIEWS_ODB) $::env(VIEWS_SPEF) $::env(VIEWS_SDC) $::env(VIEWS_LIBS)] {
    if {![file exists $file]} {
        puts "FAIL setup: no file $file"
        exit 2
    }
}
set corner $::env(VIEWS_CORNER)
set output $::env(VIEWS_OUTPUT)
set start  [clock seconds]
file delete -force $output

# ------------------------------------------------------------------------
# Design, parasitics and the mode SDC
# ------------------------------------------------------------------------

suppress_message STA 1212
foreach library $::env(VIEWS_LIBS) { read_liberty $library }
read_db $::env(VIEWS_ODB)
read_spef $::env(VIEWS_SPEF)

# Without set_driving_cell, as the models are written
rename set_driving_cell set_driving_cell_unused
proc set_driving_cell {args} {}

set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)

# ------------------------------------------------------------------------
# Reference arrivals
# ------------------------------------------------------------------------

# The port budgets count from the clock arrival at a reference register,
# the late arrival for a max delay and the early one for a min delay. The
# model's run puts its ports at the same times, taken here from one
# output's path ends of each clock.
set references {}
foreach port [all_outputs] {
    foreach side {max min} {
        set ends [find_timing_paths -to $port -path_delay $side -group_path_count 1]
        if {![llength $ends]} continue
        set end [lindex $ends 0]
        if {![$end is_output_delay]} continue
        set clock [get_name [$end target_clk]]
        if {![dict exists $references $clock $side]} {
            dict set references $clock $side [sta::format_time [$end target_clk_delay] 4]
        }
    }
}

set slacks [open $output.tmp w]
puts $slacks "# Port slacks of the routed block, $corner, [file tail $::env(VIEWS_SDC)] without its drivers (ps)"
foreach clock [lsort [dict keys $references]] {
    if {![dict exists $references $clock min] || ![dict exists $references $clock max]} {
        puts "FAIL references: $clock has no output with both a min and a max delay to read its reference arrival from"
        exit 1
    }
    puts $slacks [format "reference %-10s %10s %10s" $clock [dict get $references $clock min] [dict get $references $clock max]]
}

# ------------------------------------------------------------------------
# Port slacks
# ------------------------------------------------------------------------

# The worst setup and hold slack of the paths that start or end at each
# port, "none" where the port has no such path
set count 0
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {[llength [get_clocks -quiet $name]]} continue
    set direction [get_property $port direction]
    set key [expr {$direction eq "input" ? "-from" : "-to"}]
    set figures {}
    foreach side {max min} {
        set ends [find_timing_paths $key $port -path_delay $side -group_path_count 1]
        if {[llength $ends]} {
            set end [lindex $ends 0]
            lappend figures [sta::format_time [$end slack] 4] [get_full_name [$end pin]]
        } else {
            lappend figures none -
        }
    }
    if {[lindex $figures 0] eq "none" && [lindex $figures 2] eq "none"} continue
    puts $slacks [format "port %-24s %-6s %10s %10s %s %s" $name $direction \
        [lindex $figures 0] [lindex $figures 2] [lindex $figures 1] [lindex $figures 3]]
    incr count
}
close $slacks

if {$count == 0} {
    puts "FAIL slacks: no port of the block has a timed path"
    exit 1
}
file rename -force $output.tmp $output
puts "Wrote [file tail $output] at $corner: $count timed ports, in [expr {[clock seconds] - $start}] s"

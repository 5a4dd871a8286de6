# ------------------------------------------------------------------------
# timing_view.tcl : Liberty model or mode SDC at one corner
# ------------------------------------------------------------------------

foreach name {VIEWS_ODB VIEWS_SPEF VIEWS_LIBS VIEWS_CORNER VIEWS_SDC VIEWS_KIND VIEWS_OUTPUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL setup: $name is not set"
        exit 2
    }
}
set kind $::env(VIEWS_KIND)
if {$kind ni {liberty sdc}} {
    puts "FAIL setup: VIEWS_KIND is $kind, not liberty or sdc"
    exit 2
}
if {$kind eq "liberty" && (![info exists ::env(VIEWS_TIMED)] || $::env(VIEWS_TIMED) eq "")} {
    puts "FAIL setup: VIEWS_TIMED is not set"
    exit 2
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

# ------------------------------------------------------------------------
# Design and parasitics
# ------------------------------------------------------------------------

# One corner a session. With several loaded, every model gets the slow
# corner's clock-to-output.
suppress_message STA 1212
foreach library $::env(VIEWS_LIBS) { read_liberty $library }
read_db $::env(VIEWS_ODB)
read_spef $::env(VIEWS_SPEF)

# ------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------

# write_timing_model adds a port's driving cell to every arc that starts
# there (25 ps on this kit), so the model reads the mode SDC with its
# set_driving_cell left out. The hub times its own drivers.
set dropped_drivers 0
if {$kind eq "liberty"} {
    rename set_driving_cell set_driving_cell_unused
    proc set_driving_cell {args} { incr ::dropped_drivers }
}

set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)

if {$kind eq "liberty" && $dropped_drivers == 0} {
    puts "FAIL constraints: $::env(VIEWS_SDC) sets no driving cell to leave out"
    exit 1
}

# ------------------------------------------------------------------------
# Mode SDC
# ------------------------------------------------------------------------

set design [get_name [sta::top_instance]]
file delete -force $output [file rootname $output]_outputs.txt

if {$kind eq "sdc"} {
    write_sdc -no_timestamp $output
    puts "Wrote [file tail $output] at $corner from [file tail $::env(VIEWS_SDC)]\
        in [expr {[clock seconds] - $start}] s"
    exit 0
}

# ------------------------------------------------------------------------
# Port report
# ------------------------------------------------------------------------

# Ports with a timed path in this mode, each of which needs an arc in the
# model. Clock ports are checked for their insertion delay instead.
set timed [open $::env(VIEWS_TIMED) w]
set count 0

# The model keeps one clock-to-output table an arc, from the late path, so
# the early arrival at each output is written beside it for hold at the hub
set arrivals [open [file rootname $output]_outputs.txt w]
puts $arrivals "# Arrival at each clocked output from the rising edge at its clock pin, $corner,"
puts $arrivals "# 10 fF load, on-chip variation included (ps)"

# Port paths that start or end at an SRAM pin rest on its typical-only view
set macro_pins 0
foreach pin [concat [get_fanout -from [all_inputs -no_clocks] -endpoints_only -flat] \
                    [get_fanin -to [all_outputs] -startpoints_only -flat]] {
    if {[llength [get_ports -quiet [get_full_name $pin]]]} continue
    if {[string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} { incr macro_pins }
}
puts $arrivals "# SRAM pins on a port path: $macro_pins"

# The port budgets count from these, midway between early and late
foreach clock {clk ring_clk} {
    puts $arrivals [format "# Mean clock arrival of %s: %.1f" $clock [mean_clock_arrival $clock]]
}
puts $arrivals [format "# %-22s %8s %8s" output early late]

foreach port [get_ports *] {
    set name [get_full_name $port]
    if {[llength [get_clocks -quiet $name]]} continue
    if {[get_property $port direction] eq "input"} {
        set paths [find_timing_paths -from $port -path_delay max -group_path_count 1]
    } else {
        set paths [find_timing_paths -to $port -path_delay max -group_path_count 1]
    }
    if {![llength $paths]} continue
    puts $timed $name
    incr count
    if {[get_property $port direction] eq "output"} {
        # Each find_timing_paths frees the path ends of the one before
        set late [expr {[[[lindex $paths 0] path] arrival] * 1e12}]
        set paths [find_timing_paths -to $port -path_delay min -group_path_count 1]
        set early [expr {[[[lindex $paths 0] path] arrival] * 1e12}]
        puts $arrivals [format "%-24s %8.1f %8.1f" $name $early $late]
    }
}
close $timed
close $arrivals
puts "$count timed ports listed in [file tail $::env(VIEWS_TIMED)]"

# ------------------------------------------------------------------------
# Timing model
# ------------------------------------------------------------------------

write_timing_model -library_name ${design}_$corner -cell_name $design $output
puts "Wrote [file tail $output] at $corner from [file tail $::env(VIEWS_SDC)],\
    $dropped_drivers set_driving_cell left out, in [expr {[clock seconds] - $start}] s"

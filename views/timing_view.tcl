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
file delete -force $output

if {$kind eq "sdc"} {
    write_sdc -no_timestamp $output
    puts "Wrote [file tail $output] at $corner from [file tail $::env(VIEWS_SDC)]\
        in [expr {[clock seconds] - $start}] s"
    exit 0
}

# ------------------------------------------------------------------------
# Timing model
# ------------------------------------------------------------------------

write_timing_model -library_name ${design}_$corner -cell_name $design $output
puts "Wrote [file tail $output] at $corner from [file tail $::env(VIEWS_SDC)],\
    $dropped_drivers set_driving_cell left out"

# Ports with a timed path in this mode, each of which needs an arc in the
# model. Clock ports are checked for their insertion delay instead.
set timed [open $::env(VIEWS_TIMED) w]
set count 0
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {[llength [get_clocks -quiet $name]]} continue
    if {[get_property $port direction] eq "input"} {
        set paths [find_timing_paths -from $port -path_delay max -group_path_count 1]
    } else {
        set paths [find_timing_paths -to $port -path_delay max -group_path_count 1]
    }
    if {[llength $paths]} {
        puts $timed $name
        incr count
    }
}
close $timed
puts "$count timed ports listed in [file tail $::env(VIEWS_TIMED)], [expr {[clock seconds] - $start}] s in all"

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
file delete -force $output [file rootname $output]_outputs.txt [file rootname $output]_early.lib

if {$kind eq "sdc"} {
    write_sdc -no_timestamp $output
    puts "Wrote [file tail $output] at $corner from [file tail $::env(VIEWS_SDC)]\
        in [expr {[clock seconds] - $start}] s"
    exit 0
}

# ------------------------------------------------------------------------
# Port report
# ------------------------------------------------------------------------

# The early and late arrival at each clocked output at the SDC's load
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

set timed_ports {}
foreach port [all_outputs] {
    set name [get_full_name $port]
    set paths [find_timing_paths -to $port -path_delay max -group_path_count 1]
    if {![llength $paths]} continue
    lappend timed_ports $name

    # Each find_timing_paths frees the path ends of the one before
    set late [expr {[[[lindex $paths 0] path] arrival] * 1e12}]
    set paths [find_timing_paths -to $port -path_delay min -group_path_count 1]
    set early [expr {[[[lindex $paths 0] path] arrival] * 1e12}]
    puts $arrivals [format "%-24s %8.1f %8.1f" $name $early $late]
}
close $arrivals

# ------------------------------------------------------------------------
# Input constraints
# ------------------------------------------------------------------------

# write_timing_model leaves the on-chip variation out of its setup and hold
# arcs, and it takes the capture clock's insertion off a reset's bound,
# which ignores it. Each constraint is therefore read here from the worst
# path of each edge at the port, relative to an ideal edge at the clock
# pin: setup is data delay less capture insertion plus setup time, hold the
# reverse. Every path-delay end at a port is one of the resets'
# set_max_delay -ignore_clock_latency bounds, so it keeps no insertion; the
# models' check would show any other kind.
set constraints {}
foreach port [all_inputs -no_clocks] {
    set name [get_full_name $port]
    foreach edge {rise fall} {
        foreach end [find_timing_paths -${edge}_from $port -path_delay min_max -group_path_count 1] {
            if {[$end is_output_delay] || !([$end is_check] || [$end is_path_delay])} {
                puts "FAIL model: the path from $name to [get_full_name [$end pin]] ends at no register"
                exit 1
            }
            set clock  [get_name [$end target_clk]]
            set delay  [expr {[$end data_arrival_time] - [[[$end path] start_path] arrival]}]
            set margin [$end margin]
            set insertion [expr {[$end is_path_delay] ? 0.0 : [$end target_clk_delay]}]
            if {[$end min_max] eq "max"} {
                set check setup
                set value [expr {($delay - $insertion + $margin) * 1e12}]
            } else {
                set check hold
                set value [expr {($insertion - $delay + $margin) * 1e12}]
            }
            if {![dict exists $constraints $name $clock $check $edge]
                || $value > [dict get $constraints $name $clock $check $edge]} {
                dict set constraints $name $clock $check $edge $value
            }
        }
    }
    if {[dict exists $constraints $name]} { lappend timed_ports $name }
}

set timed [open $::env(VIEWS_TIMED) w]
puts $timed [join [lsort $timed_ports] "\n"]
close $timed
puts "[llength $timed_ports] timed ports listed in [file tail $::env(VIEWS_TIMED)]"

# ------------------------------------------------------------------------
# Output tables
# ------------------------------------------------------------------------

# write_timing_model varies its clock-to-output with load only by the last
# cell's table, so the wire after that cell keeps its delay at the SDC's
# load, and the transition is the cell's rather than the port's. The tables
# are measured here instead, late and early, at the port for each load on
# it, and the output pins keep no capacitance of their own, so the index is
# the load that the hub puts on the pin. OpenSTA keeps a net's reduced
# parasitics when its port load changes after read_spef, so the SPEF is
# read again after each set_load.
set loads {1.0 2.5 5.0 10.0 20.0 40.0 80.0}
set tables {}
foreach load $loads {
    set_load -pin_load $load [all_outputs]
    read_spef $::env(VIEWS_SPEF)
    foreach port [all_outputs] {
        set name [get_full_name $port]
        if {$name ni $timed_ports} continue
        foreach side {max min} {
            foreach edge {rise fall} {
                set ends [find_timing_paths -${edge}_to $port -path_delay $side -group_path_count 1]
                if {![llength $ends]} continue
                set end [lindex $ends 0]
                set pin [$end pin]
                dict set tables $name clock [get_name [$end target_clk]]
                dict set tables $name $side $edge 1
                lappend delays($name,$side,$edge) [format %.5f [sta::time_sta_ui [$end data_arrival_time]]]
                lappend slews($name,$side,$edge) [format %.5f [get_property $pin slew_${side}_$edge]]
            }
        }
    }
}

# ------------------------------------------------------------------------
# Timing model
# ------------------------------------------------------------------------

# The model's pins, buses, input capacitances and clock insertion come from
# write_timing_model, every arc on a signal pin from the figures above
set skeleton [file rootname $output]_skeleton.lib
write_timing_model -library_name ${design}_$corner -cell_name $design $skeleton
set file [open $skeleton]
set lines [split [read $file] "\n"]
close $file
file delete $skeleton

proc table {kind values} {
    return [list "        $kind\(port_load\) \{" \
                 "          index_1(\"[join $::loads_text {, }]\");" \
                 "          values(\"[join $values {, }]\");" \
                 "        \}"]
}
set loads_text {}
foreach load $loads { lappend loads_text [format %.5f $load] }

# The arcs of one pin of the late (max) or early (min) model
proc arcs {name side} {
    set text {}
    if {[dict exists $::constraints $name]} {
        dict for {clock checks} [dict get $::constraints $name] {
            foreach check {hold setup} {
                if {![dict exists $checks $check]} continue
                lappend text "      timing() \{" "        related_pin : \"$clock\";" \
                    "        timing_type : ${check}_rising;"
                dict for {edge value} [dict get $checks $check] {
                    lappend text "        ${edge}_constraint(scalar) \{" \
                        "          values(\"[format %.5f $value]\");" "        \}"
                }
                lappend text "      \}"
            }
        }
    }
    if {[dict exists $::tables $name $side]} {
        lappend text "      timing() \{" "        related_pin : \"[dict get $::tables $name clock]\";" \
            "        timing_type : rising_edge;"
        foreach edge [dict keys [dict get $::tables $name $side]] {
            if {[llength $::delays($name,$side,$edge)] != [llength $::loads]} {
                error "$name has a $side $edge path at only some loads"
            }
            lappend text {*}[table cell_$edge $::delays($name,$side,$edge)]
            lappend text {*}[table ${edge}_transition $::slews($name,$side,$edge)]
        }
        lappend text "      \}"
    }
    return $text
}

proc measured_clocks {name} {
    set clocks {}
    if {[dict exists $::constraints $name]} { set clocks [dict keys [dict get $::constraints $name]] }
    if {[dict exists $::tables $name]} { lappend clocks [dict get $::tables $name clock] }
    return $clocks
}

proc model {lines side library} {
    set text {}
    set pin ""
    set skip 0
    set other ""
    set template_done 0
    foreach line $lines {
        if {[regexp {^library \(} $line]} {
            lappend text "library ($library) \{"
            continue
        }

        # One template for every table, indexed by the load at the port
        if {[regexp {^  lu_table_template\(} $line]} {
            set skip 1
            if {!$template_done} {
                lappend text "  lu_table_template(port_load) \{" \
                    "    variable_1 : total_output_net_capacitance;" \
                    "    index_1(\"[join $::loads_text {, }]\");" "  \}"
                set template_done 1
            }
            continue
        }
        if {$skip == 1} {
            if {$line eq "  \}"} { set skip 0 }
            continue
        }

        if {[regexp {^    pin\("([^"]+)"\) \{$} $line -> name]} {
            set pin [expr {[dict exists $::constraints $name] || [dict exists $::tables $name] ? $name : ""}]
            set other $name
            lappend text $line
            continue
        }

        # A signal pin that kept an arc of the skeleton was not measured
        if {$pin eq "" && $line eq "      timing() \{" && [lsearch -exact {clk ring_clk} $other] < 0} {
            error "$other has an arc of write_timing_model that was not measured"
        }
        if {$pin ne ""} {
            if {[regexp {^      capacitance : } $line] && [dict exists $::tables $pin]} {
                lappend text "      capacitance : 0.0000;"
                continue
            }
            if {$line eq "      timing() \{"} {
                set skip 2
                continue
            }
            if {$skip == 2} {
                if {[regexp {^        related_pin : "(\w+)";} $line -> clock]
                    && [lsearch -exact [measured_clocks $pin] $clock] < 0} {
                    error "$pin has an arc of write_timing_model from $clock, which the measured paths do not have"
                }
                if {$line eq "      \}"} { set skip 0 }
                continue
            }
            if {$line eq "    \}"} {
                lappend text {*}[arcs $pin $side]
                set pin ""
            }
        }
        lappend text $line
    }
    return [join $text "\n"]
}

set early_output [file rootname $output]_early.lib
file delete -force $early_output
foreach {file side library} [list $output max ${design}_$corner $early_output min ${design}_${corner}_early] {
    set channel [open $file.tmp w]
    puts -nonewline $channel [model $lines $side $library]
    close $channel
}

# Every timed port must have kept its arcs through the rewrite
foreach name $timed_ports {
    if {![dict exists $constraints $name] && ![dict exists $tables $name max]} {
        puts "FAIL model: $name is timed but has no arc"
        exit 1
    }
}
file rename -force $output.tmp $output
file rename -force $early_output.tmp $early_output
puts "Wrote [file tail $output] and [file tail $early_output] at $corner from [file tail $::env(VIEWS_SDC)],\
    $dropped_drivers set_driving_cell left out, in [expr {[clock seconds] - $start}] s"

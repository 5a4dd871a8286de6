# ------------------------------------------------------------------------
# check_models.tcl : timing models against the routed block's slacks
# ------------------------------------------------------------------------

foreach name {VIEWS_LIBS VIEWS_MODEL VIEWS_NETLIST VIEWS_SDC VIEWS_SLACKS VIEWS_CORNER VIEWS_OUTPUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL setup: $name is not set"
        exit 2
    }
}
set early_model [expr {[info exists ::env(VIEWS_EARLY_MODEL)] ? $::env(VIEWS_EARLY_MODEL) : ""}]
foreach file [concat $::env(VIEWS_MODEL) $early_model $::env(VIEWS_NETLIST) $::env(VIEWS_SDC) \
                     $::env(VIEWS_SLACKS) $::env(VIEWS_LIBS)] {
    if {![file exists $file]} {
        puts "FAIL setup: no file $file"
        exit 2
    }
}
set corner $::env(VIEWS_CORNER)
set output $::env(VIEWS_OUTPUT)
set start  [clock seconds]
file delete -force $output

# A model slack more than this over the block's is a failure (ps)
set limit 5.0

# ------------------------------------------------------------------------
# Block slacks
# ------------------------------------------------------------------------

set references {}
set block {}
set file [open $::env(VIEWS_SLACKS)]
set number 0
while {[gets $file line] >= 0} {
    incr number
    if {[regexp {^\s*(#|$)} $line]} continue
    if {[regexp {^reference\s+(\S+)\s+(\S+)\s+(\S+)$} $line -> clock early late]
        && [string is double -strict $early] && [string is double -strict $late]} {
        dict set references $clock min $early
        dict set references $clock max $late
    } elseif {[regexp {^port\s+(\S+)\s+(input|output)\s+(\S+)\s+(\S+)\s} $line -> port direction setup hold]
              && ([string is double -strict $setup] || $setup eq "none")
              && ([string is double -strict $hold] || $hold eq "none")} {
        dict set block $port [list $direction $setup $hold]
    } else {
        puts "FAIL slacks: line $number of [file tail $::env(VIEWS_SLACKS)] is not understood: $line"
        exit 1
    }
}
close $file
if {![dict size $block] || ![dict size $references]} {
    puts "FAIL slacks: [file tail $::env(VIEWS_SLACKS)] holds [dict size $block] ports and\
        [dict size $references] reference clocks"
    exit 1
}

# ------------------------------------------------------------------------
# Top netlist around the model
# ------------------------------------------------------------------------

# The model's cell with each port tied to a top port of the same name
set netlist [open $::env(VIEWS_NETLIST)]
set text [read $netlist]
close $netlist
set ports {}
set declarations {}
foreach {all direction range name} [regexp -all -inline -line {^\s*(input|output)\s+(\[\d+:\d+\]\s*)?(\w+)\s*;} $text] {
    lappend ports $name
    lappend declarations "  $direction $range$name;"
}
if {[llength $ports] < 2} {
    puts "FAIL setup: no port declarations in [file tail $::env(VIEWS_NETLIST)]"
    exit 1
}
set connections {}
foreach name $ports { lappend connections ".$name\($name\)" }

set top [file rootname $output]_top.v
set wrapper [open $top w]
puts $wrapper "module slider_ioat_top ([join $ports {, }]);"
puts $wrapper [join $declarations "\n"]
puts $wrapper "  slider_ioat u_block ([join $connections {, }]);"
puts $wrapper "endmodule"
close $wrapper

# ------------------------------------------------------------------------
# Libraries and design
# ------------------------------------------------------------------------

# The kit's libraries give the SDC its cell names. With an early model the
# late one serves max paths and the early one min paths, as at the hub.
suppress_msg 1212
foreach library $::env(VIEWS_LIBS) { read_liberty $library }
if {$early_model eq ""} {
    read_liberty $::env(VIEWS_MODEL)
} else {
    read_liberty -max $::env(VIEWS_MODEL)
    read_liberty -min $early_model
}
read_verilog $top
link_design slider_ioat_top

# ------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------

# In the block, a port delay counts from the clock arrival at a register
# inside, which the top does not have. The reference pin is dropped, and
# the block's late arrival there is added to max delays and its early
# arrival to min delays, so both runs put each port at the same time.
proc shifted_delay {command sign args} {
    set options {}
    set sides {}
    set values {}
    set clock ""
    set referenced 0
    for {set index 0} {$index < [llength $args]} {incr index} {
        set word [lindex $args $index]
        switch -exact -- $word {
            -clock          { set clock [lindex $args [incr index]]; lappend options -clock $clock }
            -reference_pin  { incr index; set referenced 1 }
            -max - -min     { lappend sides [string range $word 1 end] }
            default {
                if {[string match -* $word] && ![string is double -strict $word]} {
                    lappend options $word
                } else {
                    lappend values $word
                }
            }
        }
    }
    if {!$referenced} {
        return [models_$command {*}$args]
    }
    if {![dict exists $::references $clock]} {
        error "$command: no reference arrival of clock $clock in the block's slacks"
    }
    lassign $values delay objects
    if {![llength $sides]} { set sides {max min} }
    foreach side $sides {
        set shifted [expr {$delay + $sign * [dict get $::references $clock $side]}]
        models_$command {*}$options -$side $shifted $objects
    }
}

rename set_input_delay  models_set_input_delay
rename set_output_delay models_set_output_delay
proc set_input_delay  {args} { shifted_delay set_input_delay 1 {*}$args }
proc set_output_delay {args} { shifted_delay set_output_delay -1 {*}$args }

# Without set_driving_cell, as the models are written and the block's
# slacks were taken
rename set_driving_cell set_driving_cell_unused
proc set_driving_cell {args} {}

set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)

# The model's arcs carry the on-chip variation already
set_timing_derate -cell_delay -early 1.0 [get_cells u_block]
set_timing_derate -cell_delay -late  1.0 [get_cells u_block]

# ------------------------------------------------------------------------
# Comparison
# ------------------------------------------------------------------------

# Each side of each port that the block times, the model's worst slack
# against the block's, so that a positive difference is optimism
set report [open $output.tmp w]
puts $report "# Models against the block at $corner: slack in the model's top less slack in the block (ps)"
puts $report "# Model [file tail $::env(VIEWS_MODEL)][expr {$early_model eq "" ? ", no early model" : ", early model [file tail $early_model]"}]"
puts $report [format "# %-22s %-6s %-5s %10s %10s %10s" port kind side block model difference]

set failures {}
set highest {}
set lowest {}
set compared 0
set model_only 0
dict for {port figures} $block {
    lassign $figures direction setup hold
    if {![llength [get_ports -quiet $port]]} {
        lappend failures "$port is not a port of the model's top"
        continue
    }
    set key [expr {$direction eq "input" ? "-from" : "-to"}]
    foreach side {setup hold} block_slack [list $setup $hold] path_delay {max min} {
        set ends [find_timing_paths $key [get_ports $port] -path_delay $path_delay -group_path_count 1]
        set model_slack none
        if {[llength $ends]} {
            set model_slack [sta::format_time [[lindex $ends 0] slack] 4]
        }
        if {$block_slack eq "none"} {
            if {$model_slack ne "none"} { incr model_only }
            continue
        }
        if {$model_slack eq "none"} {
            lappend failures "$side at $port: the block has $block_slack ps, the model no path"
            puts $report [format "%-24s %-6s %-5s %10.1f %10s %10s" $port $direction $side $block_slack none -]
            continue
        }
        set difference [expr {$model_slack - $block_slack}]
        puts $report [format "%-24s %-6s %-5s %10.1f %10.1f %+10.1f" $port $direction $side $block_slack $model_slack $difference]
        incr compared
        if {$difference > $limit} {
            lappend failures [format "%s at %s: the model is optimistic by %.1f ps" $side $port $difference]
        }
        set group "$side $direction"
        if {![dict exists $highest $group] || $difference > [lindex [dict get $highest $group] 0]} {
            dict set highest $group [list $difference $port]
        }
        if {![dict exists $lowest $group] || $difference < [lindex [dict get $lowest $group] 0]} {
            dict set lowest $group [list $difference $port]
        }
    }
}

# ------------------------------------------------------------------------
# Summary
# ------------------------------------------------------------------------

puts $report "#"
foreach group {{setup input} {setup output} {hold input} {hold output}} {
    if {![dict exists $highest $group]} {
        set line [format "%-12s no port compared" $group]
    } else {
        lassign [dict get $highest $group] high high_port
        lassign [dict get $lowest $group] low low_port
        set line [format "%-12s most optimistic %+7.1f at %-22s most pessimistic %+7.1f at %s" \
            $group $high $high_port $low $low_port]
    }
    puts $report "# $line"
    puts "models $corner $line"
}
close $report
file rename -force $output.tmp $output

if {$compared == 0} {
    lappend failures "no port compared"
}
foreach failure [lrange $failures 0 19] {
    puts "FAIL models $corner: $failure"
}
if {[llength $failures] > 20} {
    puts "FAIL models $corner: [expr {[llength $failures] - 20}] more, in [file tail $output]"
}
set summary "$compared port sides compared, $model_only timed in the model only, limit $limit ps,\
    [expr {[clock seconds] - $start}] s"
if {[llength $failures]} {
    puts "FAIL models $corner: [llength $failures] failures; $summary"
    exit 1
}
puts "PASS models $corner: $summary"

# ------------------------------------------------------------------------
# reset_branches.tcl : the synchronized resets' branches at one corner
# ------------------------------------------------------------------------

# A report, not a check: specification section 11.7 states its figures.
# A reset net is one whose logic cone holds a reset synchronizer's output
# and otherwise only the reset pins and test_mode, whatever gates synthesis
# made of the RTL's reset mux and OR. Buffers are looked through, so a tree
# that repair built is seen whole. Each net's loads are split by kind:
# enable (a clock gate's enable within two gates), port (an output pin
# within three cells) and register (any other load). For each branch the
# report gives its loads, the buffers between the net and them, the most
# buffers before one load, and at the worst load the arrival and the
# budget, both counted from the synchronizer's clock arrival, and the slack.

foreach name {RESET_ODB RESET_SDC RESET_LIBS RESET_CORNER RESET_OUTPUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL setup: $name is not set"
        exit 2
    }
}
foreach file [concat $::env(RESET_ODB) $::env(RESET_SDC) $::env(RESET_LIBS)] {
    if {![file exists $file]} {
        puts "FAIL setup: no file $file"
        exit 2
    }
}

foreach library $::env(RESET_LIBS) { read_liberty $library }
read_db $::env(RESET_ODB)
set ::clock_tree_built 1
read_sdc $::env(RESET_SDC)
set_propagated_clock [all_clocks]
if {[info exists ::env(RESET_SPEF)] && $::env(RESET_SPEF) ne ""} {
    if {![file exists $::env(RESET_SPEF)]} {
        puts "FAIL setup: no parasitics $::env(RESET_SPEF)"
        exit 2
    }
    read_spef $::env(RESET_SPEF)
    set parasitics "from [file tail $::env(RESET_SPEF)]"
} else {
    source flow/layer_rc.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}
set block [ord::get_db_block]

# ------------------------------------------------------------------------
# Reset nets
# ------------------------------------------------------------------------

proc is_buffer {inst} {
    return [string match BUF* [[$inst getMaster] getName]]
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

proc synchronizers {block} {
    set found {}
    foreach inst [$block getInsts] {
        if {[regexp {(^|\.)u_reset_sync_(\w+)\.u_reset_sync_stages\.data_out} [$inst getName] -> - name]} {
            lappend found [list $name $inst]
        }
    }
    return [lsort -index 0 $found]
}

# {net value}: 1 for a reset net, 0 for a net that only the reset pins and
# test_mode drive
proc reset_net_values {block sync_list} {
    set values [dict create]
    set queue {}
    foreach entry $sync_list {
        set inst [lindex $entry 1]
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                dict set values [$iterm getNet] 1
                lappend queue [$iterm getNet]
            }
        }
    }
    foreach name {rst_n por_n ring_rst_n test_mode} {
        set bterm [$block findBTerm $name]
        if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} continue
        dict set values [$bterm getNet] 0
        lappend queue [$bterm getNet]
    }
    for {set index 0} {$index < [llength $queue]} {incr index} {
        set net [lindex $queue $index]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master getType] ne "CORE" || [$master isSequential]} continue
            set value 0
            set complete 1
            foreach input [$inst getITerms] {
                if {![$input isInputSignal] || [$input getNet] eq "NULL"} continue
                if {![dict exists $values [$input getNet]]} {
                    set complete 0
                    break
                }
                set value [expr {max($value, [dict get $values [$input getNet]])}]
            }
            if {!$complete} continue
            foreach output [$inst getITerms] {
                set out_net [$output getNet]
                if {![$output isOutputSignal] || $out_net eq "NULL"} continue
                if {[dict exists $values $out_net] || [llength [$out_net getBTerms]]} continue
                dict set values $out_net $value
                lappend queue $out_net
            }
        }
    }
    return $values
}

proc drives_reset {inst reset_set} {
    foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [dict exists $reset_set [$output getNet]]} { return 1 }
    }
    return 0
}

# The load pins behind a net with the number of buffers before each. Pins
# of gates that drive another reset net are that net's own.
proc reset_loads {net reset_set {depth 0}} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[is_buffer $inst]} {
            set out_net [[$inst findITerm Y] getNet]
            if {$out_net ne "NULL"} {
                lappend loads {*}[reset_loads $out_net $reset_set [expr {$depth + 1}]]
            }
            continue
        }
        if {![drives_reset $inst $reset_set]} { lappend loads [list $iterm $depth] }
    }
    return $loads
}

# The synchronizers behind a reset net
proc reset_sources {net reset_set} {
    set driver [net_driver $net]
    if {$driver eq ""} { return {} }
    set inst [$driver getInst]
    if {[regexp {u_reset_sync_(\w+)\.u_reset_sync_stages} [$inst getName] -> name]} { return [list $name] }
    set names {}
    foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [dict exists $reset_set [$input getNet]]} {
            lappend names {*}[reset_sources [$input getNet] $reset_set]
        }
    }
    return [lsort -unique $names]
}

proc load_kind {iterm} {
    set inst [$iterm getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} { return enable }
    set nets {}
    foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
    }
    set kind register
    for {set level 0} {$level < 3 && [llength $nets]} {incr level} {
        set next {}
        foreach net $nets {
            foreach bterm [$net getBTerms] {
                if {[$bterm getIoType] eq "OUTPUT"} { set kind port }
            }
            foreach load [$net getITerms] {
                if {![$load isInputSignal]} continue
                set load_inst [$load getInst]
                set master [$load_inst getMaster]
                if {[string match ICG* [$master getName]] && $level < 2} { return enable }
                if {[$master getType] ne "CORE" || [$master isSequential]} continue
                foreach output [$load_inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend next [$output getNet] }
                }
            }
        }
        set nets $next
    }
    return $kind
}

# The late clock arrival at a synchronizer's clock pin, in ps
proc clock_arrival {inst} {
    set pin [sta::find_pin "[$inst getName]/CLK"]
    if {$pin eq "" || $pin eq "NULL"} { return "" }
    set arrival [sta::pin_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} { return "" }
    return $arrival
}

# ------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------

set sync_list [synchronizers $block]
if {[llength $sync_list] != 3} {
    puts "FAIL setup: [llength $sync_list] reset synchronizers found, not 3"
    exit 1
}
set clock_at [dict create]
foreach entry $sync_list {
    lassign $entry name inst
    set arrival [clock_arrival $inst]
    if {$arrival eq ""} {
        puts "FAIL timing: no clock arrival at the $name synchronizer [$inst getName]"
        exit 1
    }
    dict set clock_at $name $arrival
}
set values [reset_net_values $block $sync_list]
set reset_set [dict filter $values value 1]

set out [open $::env(RESET_OUTPUT) w]
puts $out "Reset branches of [file tail $::env(RESET_ODB)] at $::env(RESET_CORNER), parasitics $parasitics"
puts $out "Arrival and budget count from the synchronizer's clock arrival, in ps."
puts $out [format "%-10s %-28s %-9s %6s %8s %6s %8s %8s %8s  %s" sources net kind loads buffers depth \
    arrival budget slack "worst load"]
set branches 0
set all_buffers [dict create]
dict for {net value} $reset_set {
    set driver [net_driver $net]
    if {$driver eq "" || [is_buffer [$driver getInst]]} continue
    set kinds [dict create]
    foreach load [reset_loads $net $reset_set] {
        lassign $load iterm depth
        dict lappend kinds [load_kind $iterm] [list $iterm $depth]
    }
    if {![dict size $kinds]} continue
    set sources [reset_sources $net $reset_set]
    set origin [lindex [lsort -real [lmap source $sources { dict get $clock_at $source }]] 0]

    foreach kind [lsort [dict keys $kinds]] {
        set loads [dict get $kinds $kind]
        set depth 0
        set worst ""
        set worst_arrival ""
        set worst_load ""
        set buffers [dict create]
        foreach load $loads {
            lassign $load iterm load_depth
            set depth [expr {max($depth, $load_depth)}]
            set pin [sta::find_pin [$iterm getName]]
            set slack [get_property $pin slack_max]
            if {![string is double -strict $slack] || abs($slack) >= 1e6} continue
            set path [sta::vertex_worst_arrival_path [lindex [$pin vertices] 0] max]
            if {$path eq "" || $path eq "NULL"} continue
            set arrival [sta::time_sta_ui [$path arrival]]
            if {$worst eq "" || $slack < $worst} {
                set worst $slack
                set worst_arrival $arrival
                set worst_load [$iterm getName]
            }
            set upstream [$iterm getNet]
            while {$upstream ne $net} {
                set upstream_driver [net_driver $upstream]
                if {$upstream_driver eq ""} break
                dict set buffers [$upstream_driver getInst] 1
                dict set all_buffers [$upstream_driver getInst] 1
                set upstream [[[$upstream_driver getInst] findITerm A] getNet]
            }
        }
        if {$worst eq ""} {
            puts $out [format "%-10s %-28s %-9s %6d %8d %6d %8s %8s %8s  %s" [join $sources ,] [$net getName] \
                $kind [llength $loads] [dict size $buffers] $depth - - - "no timed load"]
            continue
        }
        set arrival [expr {$worst_arrival - $origin}]
        puts $out [format "%-10s %-28s %-9s %6d %8d %6d %8.1f %8.1f %8.1f  %s" [join $sources ,] [$net getName] \
            $kind [llength $loads] [dict size $buffers] $depth $arrival [expr {$arrival + $worst}] $worst $worst_load]
        incr branches
    }
}
puts $out "synchronizer clock arrivals: [join [lmap {name value} $clock_at { format "%s %.1f" $name $value }] {, }]"
puts $out "buffers on the reset nets: [dict size $all_buffers]"
close $out
if {!$branches} {
    puts "FAIL report: no timed reset branch in [file tail $::env(RESET_ODB)]"
    exit 1
}
puts "Wrote $branches reset branches to [file tail $::env(RESET_OUTPUT)]"

# ------------------------------------------------------------------------
# scan_stitch.tcl : scan chains stitched by placed location
# ------------------------------------------------------------------------

# Fifteen chains on clk and one on ring_clk (chain 15). Each chain covers one
# horizontal slab of the L and snakes through it row band by row band, north
# to south. SDFHx1 has only QN, so every stage inverts. A chain of odd length
# gets an inverter before its scan_out, which makes every chain a plain shift
# register from scan_in to scan_out.

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------
# Clock domain of each scan flip-flop
# ------------------------------------------------------------------------

# Walks back from a clock pin through buffers, inverters and clock gates to
# the clock port.
proc clock_port {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver $candidate }
        }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set next [$inst findITerm CLK]
        if {$next eq "NULL"} {
            set inputs {}
            foreach candidate [$inst getITerms] {
                if {[$candidate isInputSignal]} { lappend inputs $candidate }
            }
            if {[llength $inputs] != 1} { return "" }
            set next [lindex $inputs 0]
        }
        set net [$next getNet]
    }
    return ""
}

set flops [dict create clk {} ring_clk {}]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set port [clock_port [$inst findITerm CLK]]
    if {![dict exists $flops $port]} {
        utl::error FLW 920 "Scan flip-flop [$inst getName] is clocked from '$port'"
    }
    lassign [$inst getLocation] x y
    dict lappend flops $port [list $inst $x $y]
}

# ------------------------------------------------------------------------
# Order by location
# ------------------------------------------------------------------------

# Bands of 5.4 um (20 rows), north first, alternating east and west
set band [expr {round(5.4 * $dbu)}]

proc snake_order {entries band} {
    set keyed {}
    foreach entry $entries {
        lassign $entry inst x y
        set row [expr {-($y / $band)}]
        set along [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $along $inst]
    }
    set ordered {}
    foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        lappend ordered [lindex $entry 2]
    }
    return $ordered
}

# Cuts an ordered list into count runs of nearly equal length
proc cut {ordered count} {
    set total [llength $ordered]
    set runs {}
    for {set index 0} {$index < $count} {incr index} {
        set first [expr {$index * $total / $count}]
        set last  [expr {($index + 1) * $total / $count - 1}]
        lappend runs [lrange $ordered $first $last]
    }
    return $runs
}

set chains [concat [cut [snake_order [dict get $flops clk] $band] 15] \
                   [cut [snake_order [dict get $flops ring_clk] $band] 1]]

# ------------------------------------------------------------------------
# Stitching
# ------------------------------------------------------------------------

set inverter_master [$db findMaster INVx1_ASAP7_75t_L]
set buffer_master   [$db findMaster BUFx2_ASAP7_75t_L]

# Each scan port gets a buffer of its own beside its pin, as buffer_ports
# gives the functional ports before this hook runs. The port nets then hold
# one buffer and the pin, and repair never names an inner net after a port.
proc port_buffer {master port name} {
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block $master $name]
    set box [$port getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    return $buffer
}

# Returns the net on a flip-flop's QN, creating one for an unused output
proc output_net {inst} {
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_qn"]
        $iterm connect $net
    }
    return $net
}

set report [open $::env(SCAN_CHAINS_FILE) w]
puts $report "# chain  position  clock  instance"

set chain 0
foreach flops_in_chain $chains {
    if {![llength $flops_in_chain]} {
        utl::error FLW 921 "Scan chain $chain has no flip-flops"
    }
    set clock [expr {$chain < 15 ? "clk" : "ring_clk"}]

    set in_port [$block findBTerm "scan_in\[$chain\]"]
    set in_buffer [port_buffer $buffer_master $in_port scan_in_buffer_$chain]
    [$in_buffer findITerm A] connect [$in_port getNet]
    set previous [odb::dbNet_create $block scan_in_buffered_$chain]
    [$in_buffer findITerm Y] connect $previous
    set position 0
    foreach inst $flops_in_chain {
        [$inst findITerm SI] connect $previous
        set previous [output_net $inst]
        puts $report "$chain $position $clock [$inst getName]"
        incr position
    }

    # The RTL ties scan_out low. Drop the tie cell and drive the port from
    # the chain, through an inverter when the chain length is odd and
    # through a buffer when it is even.
    set port [$block findBTerm "scan_out\[$chain\]"]
    set port_net [$port getNet]
    foreach iterm [$port_net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set tie [$iterm getInst]
        $iterm disconnect
        set used 0
        foreach other [$tie getITerms] {
            if {[$other isOutputSignal] && [$other getNet] ne "NULL"} { set used 1 }
        }
        if {!$used} { odb::dbInst_destroy $tie }
    }

    set last [lindex $flops_in_chain end]
    if {$position % 2} {
        set inverter [odb::dbInst_create $block $inverter_master "scan_out_inverter_$chain"]
        [$inverter findITerm A] connect $previous
        [$inverter findITerm Y] connect $port_net
        $inverter setLocation {*}[$last getLocation]
        $inverter setPlacementStatus PLACED
    } else {
        set out_buffer [port_buffer $buffer_master $port scan_out_buffer_$chain]
        [$out_buffer findITerm A] connect $previous
        [$out_buffer findITerm Y] connect $port_net
    }
    utl::info FLW 922 "Scan chain $chain on $clock: $position flip-flops"
    incr chain
}
close $report

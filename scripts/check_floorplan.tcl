# ------------------------------------------------------------------------
# check_floorplan.tcl : placed layout against floorplan and scan targets
# ------------------------------------------------------------------------

set failures 0

proc pass {check detail} { puts "PASS $check: $detail" }

proc fail {check detail} {
    global failures
    puts "FAIL $check: $detail"
    incr failures
}

# Inputs from the environment
foreach name {CHECK_ODB PIN_ORDER_FILE FLOW_CONFIG} {
    if {![info exists ::env($name)] || ![file exists $::env($name)]} {
        puts "FAIL setup: $name is not set or names no file"
        exit 2
    }
}

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]

proc um {value} {
    global dbu
    return [expr {$value / double($dbu)}]
}

# Segments of a routed signal wire as {layer x0 y0 x1 y1}
proc wire_segments {wire} {
    set segments {}
    set decoder [odb::new_dbWireDecoder]
    $decoder begin $wire
    set layer ""
    set previous ""
    while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
        if {$opcode in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION \
                             $::odb::dbWireDecoder_SHORT]} {
            set layer [[$decoder getLayer] getName]
            set previous ""
        } elseif {$opcode in [list $::odb::dbWireDecoder_VIA $::odb::dbWireDecoder_TECH_VIA]} {
            set layer [[$decoder getLayer] getName]
        } elseif {$opcode in [list $::odb::dbWireDecoder_POINT $::odb::dbWireDecoder_POINT_EXT]} {
            set point [lrange [$decoder getPoint] 0 1]
            if {$previous ne ""} { lappend segments [list $layer {*}$previous {*}$point] }
            set previous $point
        }
    }
    odb::delete_dbWireDecoder $decoder
    return $segments
}

# Every routed segment, read once for the notch and layer checks
set routed {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
    foreach segment [wire_segments [$net getWire]] { lappend routed [list [$net getName] {*}$segment] }
}

# ------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------

set die     [$block getDieArea]
set die_x0  [$die xMin]
set die_y0  [$die yMin]
set die_x1  [$die xMax]
set die_y1  [$die yMax]
set notch_x [expr {($die_x0 + $die_x1) / 2}]
set notch_y [expr {($die_y0 + $die_y1) / 2}]

proc polygon_area {polygon} {
    set points [$polygon getPoints]
    set count [$points size]
    set sum 0.0
    for {set index 0} {$index < $count} {incr index} {
        set here [$points get $index]
        set next [$points get [expr {($index + 1) % $count}]]
        set sum [expr {$sum + double([$here getX]) * [$next getY] - double([$next getX]) * [$here getY]}]
    }
    return [expr {abs($sum) / 2.0}]
}

# The polygon repeats its first point at the end
set die_points   [[$block getDieAreaPolygon] getPoints]
set die_vertices [$die_points size]
set first [$die_points get 0]
set last  [$die_points get [expr {$die_vertices - 1}]]
if {[$first getX] == [$last getX] && [$first getY] == [$last getY]} { incr die_vertices -1 }
if {$die_vertices == 6} {
    pass outline "six-vertex die, [um [expr {$die_x1 - $die_x0}]] x [um [expr {$die_y1 - $die_y0}]] um box"
} else {
    fail outline "die has $die_vertices vertices, not the L's six"
}

# ------------------------------------------------------------------------
# Utilization over the L
# ------------------------------------------------------------------------

# Standard cells, taps, buffers and clock cells over the L core less the
# macros. Fill and decap are left out.
set utilization_target    51.0
set utilization_tolerance 3.0

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    if {[$master getType] eq "BLOCK"} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] ne "CORE_SPACER" && ![string match DECAP* [$master getName]]} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area [polygon_area [$block getCoreAreaPolygon]]
set free_area [expr {$core_area - $macro_area}]
set utilization [expr {100.0 * $cell_area / $free_area}]

# Box side that would give the target with these cells: the L core is
# (h - 2m)(3h - 2m) for a half side h and a core margin m.
set margin [um [expr {[[$block getCoreArea] xMin] - $die_x0}]]
set needed [expr {($cell_area / ($utilization_target / 100.0) + $macro_area) / $dbu / $dbu}]
set half   [expr {(8 * $margin + sqrt(64 * $margin ** 2 - 12 * (4 * $margin ** 2 - $needed))) / 6}]

set detail [format "%.1f%% (cells %.0f um2, L core %.0f um2, macros %.0f um2, box for %.0f%%: %.1f um)" \
    $utilization [expr {$cell_area / $dbu / $dbu}] [expr {$core_area / $dbu / $dbu}] \
    [expr {$macro_area / $dbu / $dbu}] $utilization_target [expr {2 * $half}]]
# The target is the base netlist's, so a database after the tree and its
# repair buffers is only reported
if {[info exists ::env(CHECK_UTILIZATION)] && $::env(CHECK_UTILIZATION) eq "report"} {
    puts "NOTE utilization: $detail, not judged after placement"
} elseif {abs($utilization - $utilization_target) <= $utilization_tolerance} {
    pass utilization $detail
} else {
    fail utilization "$detail, target $utilization_target% +/- $utilization_tolerance"
}

# ------------------------------------------------------------------------
# Notch keep-out
# ------------------------------------------------------------------------

proc in_notch {box} {
    global notch_x notch_y
    return [expr {[$box xMax] > $notch_x && [$box yMax] > $notch_y}]
}

set intruders {}
foreach inst [$block getInsts] {
    if {[$inst isPlaced] && [in_notch [$inst getBBox]]} { lappend intruders "cell [$inst getName]" }
}
foreach row [$block getRows] {
    if {[in_notch [$row getBBox]]} { lappend intruders "row [$row getName]" }
}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[in_notch $box]} { lappend intruders "pin [$bterm getName]" }
        }
    }
}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[in_notch $box]} { lappend intruders "strap of [$net getName] on [[$box getTechLayer] getName]" }
        }
    }
}
foreach segment $routed {
    lassign $segment name layer x0 y0 x1 y1
    if {max($x0, $x1) > $notch_x && max($y0, $y1) > $notch_y} { lappend intruders "wire of $name on $layer" }
}
if {[llength $intruders]} {
    fail notch "[llength $intruders] objects in the notch, first: [lindex $intruders 0]"
} else {
    pass notch "no cell, row, pin, strap or wire in the north-east quarter"
}

# ------------------------------------------------------------------------
# Pins against the pin order
# ------------------------------------------------------------------------

set listed {}
set pin_faults {}
set previous [dict create west -1 south -1 north -1]
set file [open $::env(PIN_ORDER_FILE)]
while {[gets $file line] >= 0} {
    if {[regexp {^\s*(#|$)} $line]} continue
    lassign $line edge layer name
    dict set listed $name 1
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { lappend pin_faults "$name is not a port"; continue }
    set boxes {}
    foreach bpin [$bterm getBPins] { lappend boxes {*}[$bpin getBoxes] }
    if {[llength $boxes] != 1} { lappend pin_faults "$name has [llength $boxes] shapes"; continue }
    set box [lindex $boxes 0]
    set actual [[$box getTechLayer] getName]
    if {$actual ne $layer} { lappend pin_faults "$name on $actual, listed on $layer" }
    switch $edge {
        west  { set on_edge [expr {[$box xMin] == $die_x0}];  set along [$box yMin] }
        south { set on_edge [expr {[$box yMin] == $die_y0}];  set along [$box xMin] }
        north { set on_edge [expr {[$box yMax] == $die_y1 && [$box xMax] <= $notch_x}]; set along [$box xMin] }
        default { set on_edge 0; set along 0 }
    }
    if {!$on_edge} { lappend pin_faults "$name is not on the $edge edge" }
    if {$along <= [dict get $previous $edge]} { lappend pin_faults "$name is out of order on the $edge edge" }
    dict set previous $edge $along
}
close $file
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {![dict exists $listed [$bterm getName]]} { lappend pin_faults "[$bterm getName] is not in the pin order" }
}
if {[llength $pin_faults]} {
    fail pins "[llength $pin_faults] faults, first: [lindex $pin_faults 0]"
} else {
    pass pins "[dict size $listed] ports on their edges, layers and order"
}

# ------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------

# Every macro is upright (R0 pins west, MY pins east) and its pin edge faces
# the pin edge of its partner across a channel.
set min_channel [expr {5.0 * $dbu}]
set max_channel [expr {20.0 * $dbu}]
set core [$block getCoreArea]

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} { lappend macros $inst }
}

proc pin_side {inst} {
    return [expr {[$inst getOrient] eq "MY" ? "east" : "west"}]
}

set macro_faults {}
foreach inst $macros {
    set name [$inst getName]
    set box  [$inst getBBox]
    if {[$inst getOrient] ni {R0 MY}} {
        lappend macro_faults "$name is [$inst getOrient], not upright"
        continue
    }
    set side [pin_side $inst]
    set partner ""
    set gap 0
    foreach other $macros {
        if {$other eq $inst} continue
        set other_box [$other getBBox]
        if {[$other_box yMax] <= [$box yMin] || [$other_box yMin] >= [$box yMax]} continue
        set distance [expr {$side eq "west" ? [$box xMin] - [$other_box xMax] : [$other_box xMin] - [$box xMax]}]
        if {$distance < 0} continue
        if {$partner eq "" || $distance < $gap} { set partner $other; set gap $distance }
    }
    if {$partner eq ""} {
        lappend macro_faults "$name faces no macro on its $side side"
    } elseif {[pin_side $partner] eq $side} {
        lappend macro_faults "$name faces the back of [$partner getName]"
    } elseif {$gap < $min_channel || $gap > $max_channel} {
        lappend macro_faults "$name has a [um $gap] um channel to [$partner getName]"
    }
}

# Ways 0 to 3 in the north-west quadrant, flush with the notch edge; ways 4
# to 7 in the south-east quadrant, flush with it; walk caches south-west.
foreach inst $macros {
    set name [$inst getName]
    set box  [$inst getBBox]
    if {[regexp {g_way\\?\[(\d)\\?\]} $name -> way]} {
        if {$way < 4} {
            set placed [expr {[$box xMax] <= $notch_x && [$box yMin] >= $notch_y}]
            set flush  [expr {abs([$box xMax] - ($notch_x - ([$core xMin] - $die_x0))) < $dbu}]
            set quadrant north-west
        } else {
            set placed [expr {[$box xMin] >= $notch_x && [$box yMax] <= $notch_y}]
            set flush  [expr {abs([$box yMax] - ($notch_y - ([$core yMin] - $die_y0))) < $dbu}]
            set quadrant south-east
        }
        if {!$placed} { lappend macro_faults "way $way is outside the $quadrant quadrant" }
        set flush_of($way) $flush
    } elseif {[string match *u_walk_cache* $name]} {
        if {[$box xMax] > $notch_x || [$box yMax] > $notch_y} {
            lappend macro_faults "$name is outside the south-west quadrant"
        }
    } else {
        lappend macro_faults "$name is not a known macro"
    }
}
foreach {first last} {0 3 4 7} {
    set flush 0
    for {set way $first} {$way <= $last} {incr way} {
        if {[info exists flush_of($way)] && $flush_of($way)} { set flush 1 }
    }
    if {!$flush} { lappend macro_faults "no way of $first to $last is flush with the notch edge" }
}

set corner_blockage 0
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100
        && [$box xMax] <= $notch_x && [$box yMax] <= $notch_y
        && $notch_x - [$box xMax] < 5 * $dbu && $notch_y - [$box yMax] < 5 * $dbu} {
        set corner_blockage 1
    }
}
if {!$corner_blockage} { lappend macro_faults "no partial placement blockage at the inside corner" }

if {[llength $macros] != 10} { lappend macro_faults "[llength $macros] macros, not 10" }
if {[llength $macro_faults]} {
    fail macros "[llength $macro_faults] faults, first: [lindex $macro_faults 0]"
} else {
    pass macros "10 upright macros in facing pairs, ways flush with the notch, corner blockage present"
}

# ------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------

proc single_input {inst} {
    set inputs {}
    set outputs 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { lappend inputs $iterm }
        if {[$iterm isOutputSignal]} { incr outputs }
    }
    if {[llength $inputs] == 1 && $outputs == 1} { return [lindex $inputs 0] }
    return ""
}

proc output_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

# Clock port reached from a clock pin through buffers, inverters and gates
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
        if {$next eq "NULL"} { set next [single_input $inst] }
        if {$next eq ""} { return "" }
        set net [$next getNet]
    }
    return ""
}

# From a net, the scan inputs and scan_out ports reached through buffers and
# inverters, each with the number of inversions on the way.
proc scan_loads {net} {
    set found {}
    set queue [list [list $net 0]]
    set seen {}
    while {[llength $queue]} {
        set queue [lassign $queue entry]
        lassign $entry current inversions
        if {[dict exists $seen [$current getName]]} continue
        dict set seen [$current getName] 1
        foreach bterm [$current getBTerms] {
            if {[string match scan_out* [$bterm getName]]} { lappend found [list $bterm $inversions] }
        }
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SI"} {
                lappend found [list $iterm $inversions]
                continue
            }
            if {[single_input $inst] eq ""} continue
            set cell [[$inst getMaster] getName]
            if {![regexp {^(BUF|INV|HB)} $cell]} continue
            set out [[output_of $inst] getNet]
            if {$out eq "NULL"} continue
            lappend queue [list $out [expr {$inversions + [string match INV* $cell]}]]
        }
    }
    return $found
}

set scan_flops {}
set plain_flops {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || ![$master isSequential]} continue
    if {[string match ICG* [$master getName]]} continue
    if {[string match SDFH* [$master getName]]} {
        dict set scan_flops [$inst getName] 0
    } elseif {![regexp {(^|[./])u_(reset_)?sync_} [$inst getName]]} {
        lappend plain_flops [$inst getName]
    }
}

set chain_faults {}
if {[llength $plain_flops]} {
    lappend chain_faults "[llength $plain_flops] flip-flops outside synchronizers have no scan cell, first [lindex $plain_flops 0]"
}
set lengths {}
for {set chain 0} {$chain < 16} {incr chain} {
    set expected [expr {$chain < 15 ? "clk" : "ring_clk"}]
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL"} { lappend chain_faults "no port scan_in\[$chain\]"; continue }
    set net [$port getNet]
    set length 0
    set inversions 0
    set ended 0
    while {!$ended} {
        set loads [scan_loads $net]
        if {[llength $loads] != 1} {
            lappend chain_faults "chain $chain breaks after $length flip-flops ([llength $loads] scan loads)"
            break
        }
        lassign [lindex $loads 0] load hops
        incr inversions $hops
        if {[string match scan_out* [$load getName]]} {
            if {[$load getName] ne "scan_out\[$chain\]"} {
                lappend chain_faults "chain $chain ends on [$load getName]"
            }
            set ended 1
            break
        }
        set inst [$load getInst]
        set name [$inst getName]
        if {![dict exists $scan_flops $name]} {
            lappend chain_faults "chain $chain passes $name, which is no scan flip-flop"
            break
        }
        if {[dict get $scan_flops $name]} {
            lappend chain_faults "chain $chain reaches $name a second time"
            break
        }
        dict set scan_flops $name 1
        if {[regexp {(^|[./])u_(reset_)?sync_} $name]} {
            lappend chain_faults "chain $chain holds synchronizer flip-flop $name"
        }
        set domain [clock_port [$inst findITerm CLK]]
        if {$domain ne $expected} {
            lappend chain_faults "chain $chain on $expected holds $name clocked from '$domain'"
        }
        incr length
        incr inversions
        set net [[$inst findITerm QN] getNet]
        if {$net eq "NULL"} {
            lappend chain_faults "chain $chain stops at $name, whose QN is open"
            break
        }
    }
    if {$ended && $inversions % 2} {
        lappend chain_faults "chain $chain inverts from scan_in to scan_out"
    }
    lappend lengths $length
}
set unstitched 0
dict for {name used} $scan_flops { if {!$used} { incr unstitched } }
if {$unstitched} { lappend chain_faults "$unstitched scan flip-flops are on no chain" }
if {[llength $chain_faults]} {
    fail scan "[llength $chain_faults] faults, first: [lindex $chain_faults 0]"
} else {
    pass scan "16 chains, one clock each, lengths $lengths"
}

# ------------------------------------------------------------------------
# Routing layers
# ------------------------------------------------------------------------

# Signals on M2 to M7 and supplies up to M9, as the flow settings and the
# sign-off limits state.
set settings [dict create]
set file [open $::env(FLOW_CONFIG)]
while {[gets $file line] >= 0} {
    if {[regexp {^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> key value]} { dict set settings $key $value }
}
close $file

set layer_faults {}
foreach {key wanted} {MIN_ROUTING_LAYER M2 MAX_ROUTING_LAYER M7} {
    if {![dict exists $settings $key]} {
        lappend layer_faults "$key is not set in $::env(FLOW_CONFIG)"
    } elseif {[dict get $settings $key] ne $wanted} {
        lappend layer_faults "$key is [dict get $settings $key], not $wanted"
    }
}
set supply_layers {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} { dict set supply_layers [[$box getTechLayer] getName] 1 }
        }
    }
}
foreach layer {M1 M2 M5 M6 M7 M8 M9} {
    if {![dict exists $supply_layers $layer]} { lappend layer_faults "no supply strap on $layer" }
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getName] ni {M8 M9}} {
                lappend layer_faults "supply pin of [$bterm getName] on [[$box getTechLayer] getName]"
            }
        }
    }
}
set max_signal [[$tech findLayer M7] getRoutingLevel]
foreach segment $routed {
    lassign $segment name layer
    if {[[$tech findLayer $layer] getRoutingLevel] > $max_signal} {
        lappend layer_faults "$name is routed on $layer"
    }
}
if {[llength $layer_faults]} {
    fail layers "[llength $layer_faults] faults, first: [lindex $layer_faults 0]"
} else {
    pass layers "signals M2 to M7, supply straps M1 M2 M5 to M9, supply pins on M8 and M9"
}

# ------------------------------------------------------------------------
# Threshold voltages
# ------------------------------------------------------------------------

# SLVT on at most 28% of the cells as sign-off counts them (no tap, fill or
# decap), and every flip-flop and clock gate on LVT.
set counted 0
set slvt 0
set fast_sequential {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master getType] ne "CORE" || [string match TAPCELL* $name] || [string match DECAP* $name]} continue
    incr counted
    if {[string match *_SL $name]} {
        incr slvt
        if {[$master isSequential]} { lappend fast_sequential [$inst getName] }
    }
}
set share [expr {$counted ? 100.0 * $slvt / $counted : 0.0}]
set detail [format "SLVT %.1f%% of %d cells" $share $counted]
if {$share > 28.0} {
    fail vt "$detail, above 28%"
} elseif {[llength $fast_sequential]} {
    fail vt "$detail, [llength $fast_sequential] SLVT sequential cells, first [lindex $fast_sequential 0]"
} else {
    pass vt "$detail, flip-flops and clock gates LVT"
}

# ------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------

if {$failures} {
    puts "check_floorplan: $failures checks failed"
    exit 1
}
puts "check_floorplan: all checks passed"
exit 0

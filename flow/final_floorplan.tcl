# ------------------------------------------------------------------------
# final_floorplan.tcl : final netlist moved into the base floorplan
# ------------------------------------------------------------------------

# The base's 2_floorplan.odb is read whole and keeps its outline, rows,
# tracks, pins, macros, taps, blockages, obstructions and supply grid. Only
# its standard cells and signal nets are replaced, by those of the final
# revision's own first floorplan step (2_1_floorplan.odb), which has read
# the final netlist and swapped in the scan flip-flops.

set db [odb::dbDatabase_create]
odb::read_db $db $::env(BASE_FLOORPLAN_ODB)
set block [[$db getChip] getBlock]

set netlist_db [odb::dbDatabase_create]
odb::read_db $netlist_db [file join $::env(RESULTS_DIR) 2_1_floorplan.odb]
set netlist [[$netlist_db getChip] getBlock]

proc signal_ports {block} {
    set ports {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        lappend ports [list [$bterm getName] [$bterm getIoType]]
    }
    return [lsort $ports]
}

proc macros {block} {
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] eq "BLOCK"} {
            lappend found [list [$inst getName] [[$inst getMaster] getName]]
        }
    }
    return [lsort $found]
}

# ------------------------------------------------------------------------
# Same ports and macros
# ------------------------------------------------------------------------

if {[signal_ports $block] ne [signal_ports $netlist]} {
    utl::error FLW 1101 "The final netlist's ports differ from those of the base floorplan"
}
if {[macros $block] ne [macros $netlist]} {
    utl::error FLW 1102 "The final netlist's macros differ from those of the base floorplan"
}

# ------------------------------------------------------------------------
# Base netlist out
# ------------------------------------------------------------------------

# A net takes its ports with it when it is destroyed, so every port is
# taken off its net first and keeps its pin shapes.
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} { $bterm disconnect }
}

set taps 0
foreach inst [$block getInsts] {
    set type [[$inst getMaster] getType]
    if {$type eq "BLOCK"} {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] ni {POWER GROUND}} { $iterm disconnect }
        }
    } elseif {$type eq "CORE_WELLTAP"} {
        incr taps
    } else {
        odb::dbInst_destroy $inst
    }
}

foreach net [$block getNets] {
    if {![$net isSpecial]} { odb::dbNet_destroy $net }
}

# ------------------------------------------------------------------------
# Final netlist in
# ------------------------------------------------------------------------

# Cells keep the state that the first step gave them. Only the tie cells
# have a location yet.
set cells 0
foreach inst [$netlist getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} continue
    set master [$db findMaster [[$inst getMaster] getName]]
    if {$master eq "NULL"} {
        utl::error FLW 1103 "No master [[$inst getMaster] getName] for [$inst getName] in the base floorplan"
    }
    set copy [odb::dbInst_create $block $master [$inst getName]]
    $copy setSourceType [$inst getSourceType]
    if {[$inst isDoNotTouch]} { $copy setDoNotTouch 1 }
    if {[$inst getPlacementStatus] ne "NONE"} {
        $copy setOrient [$inst getOrient]
        $copy setLocation {*}[$inst getLocation]
        $copy setPlacementStatus [$inst getPlacementStatus]
    }
    incr cells
}

set nets 0
foreach net [$netlist getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set copy [odb::dbNet_create $block [$net getName]]
    $copy setSigType [$net getSigType]
    if {[$net isDoNotTouch]} { $copy setDoNotTouch 1 }
    foreach iterm [$net getITerms] {
        set inst [$block findInst [[$iterm getInst] getName]]
        [$inst findITerm [[$iterm getMTerm] getName]] connect $copy
    }
    foreach bterm [$net getBTerms] {
        [$block findBTerm [$bterm getName]] connect $copy
    }
    incr nets
}

foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getNet] eq "NULL"} {
        utl::error FLW 1104 "Port [$bterm getName] has no net in the final netlist"
    }
}

# The base's own connection rules join the new cells to the grid
$block globalConnect 0 0

utl::info FLW 1105 "Final netlist in the base floorplan: $cells cells and $nets nets, with\
    [llength [macros $block]] macros and $taps taps kept"

odb::write_db $db [file join $::env(RESULTS_DIR) 2_floorplan.odb]

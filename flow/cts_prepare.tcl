# ------------------------------------------------------------------------
# cts_prepare.tcl : clock wire model and SRAM clock pins before CTS
# ------------------------------------------------------------------------

# The platform models clock wires at 51 ohm/um. The tree is routed from M4
# up, so M5 is the nearer estimate.
set_wire_rc -clock -layer M5

# ------------------------------------------------------------------------
# SRAM clock pins
# ------------------------------------------------------------------------

# The tree builder would put the ten macros on a branch of their own and
# clock them early. Each macro clock pin is taken off the clock net here and
# joined after CTS to the leaf net of the nearest flip-flop on the same net,
# which puts the macros on the register tree beside their stage R registers.
set block [ord::get_db_block]
set ::sram_clock_partners {}

foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} continue
    set pin [$inst findITerm clk]
    set net [$pin getNet]
    set box [$pin getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]

    set partner ""
    set nearest 0
    foreach sink [$net getITerms] {
        set flop [$sink getInst]
        set master [$flop getMaster]
        if {[$master getType] ne "CORE" || ![$master isSequential]} continue
        if {[string match ICG* [$master getName]] || [[$sink getMTerm] getName] ne "CLK"} continue
        lassign [$flop getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$partner eq "" || $distance < $nearest} {
            set partner $flop
            set nearest $distance
        }
    }
    if {$partner eq ""} {
        utl::error FLW 940 "No flip-flop shares the clock net of [$inst getName]"
    }
    $pin disconnect
    lappend ::sram_clock_partners [list [$inst getName] [$partner getName]]
}
utl::info FLW 941 "Took [llength $::sram_clock_partners] SRAM clock pins off the clock tree"

# ------------------------------------------------------------------------
# scan_swap.tcl : replaces plain flip-flops with SDFHx1 scan flip-flops
# ------------------------------------------------------------------------

# The flow's scan_replace fails on this kit, so the swap is done here in odb.
# DFFHQN and SDFH share D, CLK and QN. SI stays open until the chains are
# stitched after global placement, and synchronizer flip-flops keep their
# plain cells.

set db    [ord::get_db]
set block [ord::get_db_block]

set scan_master [$db findMaster SDFHx1_ASAP7_75t_L]
set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
set synchronizers 0
set unswappable {}

foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || ![$master isSequential]} continue
    set master [$master getName]
    if {[string match SDFH* $master] || [string match ICG* $master]} continue

    set name [$inst getName]
    if {[regexp {(^|[./])u_(reset_)?sync_} $name]} {
        incr synchronizers
        continue
    }
    if {![string match DFFHQN* $master]} {
        lappend unswappable "$name ($master)"
        continue
    }

    set data  [[$inst findITerm D]   getNet]
    set clock [[$inst findITerm CLK] getNet]
    set out   [[$inst findITerm QN]  getNet]
    odb::dbInst_destroy $inst

    set scan [odb::dbInst_create $block $scan_master $name]
    [$scan findITerm D]   connect $data
    [$scan findITerm CLK] connect $clock
    [$scan findITerm SE]  connect $scan_enable
    if {$out ne "NULL"} { [$scan findITerm QN] connect $out }
    incr swapped
}

utl::info FLW 910 "Scan swap: $swapped flip-flops to SDFHx1, $synchronizers synchronizer flip-flops kept"
foreach entry $unswappable {
    utl::warn FLW 911 "No scan twin, left off the chains: $entry"
}

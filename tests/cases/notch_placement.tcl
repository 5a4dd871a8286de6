# ------------------------------------------------------------------------
# notch_placement.tcl : hub placement probe beside the abstract's notch
# ------------------------------------------------------------------------

# NOTCH_OUTLINE is overlap (the technology gets an OVERLAP layer) or plain
# (the kit's technology as it is). NOTCH_SCENE is router (a block filling
# the notch), shifted (the same 1.08 um into the north arm), cell (a cell in
# the notch abutting the north arm) or arm (a cell 0.108 um over the arm).

foreach name {NOTCH_TECH_LEF NOTCH_CELL_LEF NOTCH_ABSTRACT NOTCH_WORK NOTCH_OUTLINE NOTCH_SCENE} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL setup: $name is not set"
        exit 2
    }
}
set outline $::env(NOTCH_OUTLINE)
set scene   $::env(NOTCH_SCENE)
file mkdir $::env(NOTCH_WORK)

# ------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------

set db [ord::get_db]
read_lef -tech $::env(NOTCH_TECH_LEF)
if {$outline eq "overlap"} {
    odb::dbTechLayer_create [$db getTech] OVERLAP OVERLAP
}
read_lef -library $::env(NOTCH_CELL_LEF)
read_lef -library $::env(NOTCH_ABSTRACT)

set obstructions [[$db findMaster slider_ioat] getObstructions]
set overlap_boxes [llength [lsearch -all [lmap box $obstructions {[$box getTechLayer] getName}] OVERLAP]]
puts "PROBE slider_ioat has [llength $obstructions] obstructions, $overlap_boxes of them on OVERLAP"

# The interrupt router stands in as a block of the notch's size
set router_lef [file join $::env(NOTCH_WORK) router.lef]
set file [open $router_lef w]
puts $file "VERSION 5.8 ;
BUSBITCHARS \"\[\]\" ;
DIVIDERCHAR \"/\" ;
MACRO router
  CLASS BLOCK ;
  SIZE 99.9 BY 99.9 ;
  OBS
    LAYER M1 ;
      RECT 0 0 99.9 99.9 ;
  END
END router
END LIBRARY"
close $file
read_lef -library $router_lef

# ------------------------------------------------------------------------
# Hub
# ------------------------------------------------------------------------

# The block sits 2.16 um in from the hub's corner, so its notch spans x and
# y from 102.06 um up
set instances "router router ();"
if {$scene in {cell arm}} {
    set instances "INVx1_ASAP7_75t_R cell ();"
}
set netlist [file join $::env(NOTCH_WORK) hub_$scene.v]
set file [open $netlist w]
puts $file "module hub (); slider_ioat ioat (); $instances endmodule"
close $file
read_verilog $netlist
link_design hub
initialize_floorplan -die_area {0 0 216 216} -core_area {0 0 216 216} -site asap7sc7p5t
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc place {name x y status} {
    set inst [$::block findInst $name]
    $inst setOrient R0
    $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
    $inst setPlacementStatus $status
}

proc location {name} {
    set box [[$::block findInst $name] getBBox]
    return "([ord::dbu_to_microns [$box xMin]], [ord::dbu_to_microns [$box yMin]])"
}

place ioat 2.16 2.16 FIRM
switch $scene {
    router  { place router 102.06 102.06 FIRM }
    shifted { place router 100.98 102.06 FIRM }
    cell    { place cell 102.06 150.12 PLACED }
    arm     { place cell 101.952 150.12 PLACED }
}

# ------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------

set failed [catch {check_placement -verbose} message]
puts "PROBE check_placement [expr {$failed ? "failed ($message)" : "passed"}]"
if {$scene in {cell arm}} {
    set before [location cell]
    detailed_placement
    puts "PROBE detailed_placement took the cell from $before to [location cell]"
    set failed [catch {check_placement -verbose} message]
    puts "PROBE check_placement after detailed_placement [expr {$failed ? "failed ($message)" : "passed"}]"
}

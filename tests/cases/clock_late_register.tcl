# ------------------------------------------------------------------------
# clock_late_register.tcl : bad clock tree with one register clocked late
# ------------------------------------------------------------------------

# Copies GOOD_ODB to BAD_ODB with 24 BUFx2 between one lookup register
# and its clock leaf net. The extra delay, about 400 ps at the slow corner, is far
# beyond any skew limit.

set buffers 24

read_db $::env(GOOD_ODB)
set block  [ord::get_db_block]
set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]

set register ""
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && [string match u_lookup.* [$inst getName]]} {
        set register $inst
        break
    }
}
if {$register eq ""} {
    puts "clock_late_register: no scan flip-flop in u_lookup"
    exit 1
}

set pin [$register findITerm CLK]
set previous [$pin getNet]
$pin disconnect
lassign [$register getLocation] x y
for {set index 0} {$index < $buffers} {incr index} {
    set buffer [odb::dbInst_create $block $master "late_clock_buffer_$index"]
    set net [odb::dbNet_create $block "late_clock_net_$index"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set previous $net
}
$pin connect $previous
puts "clock_late_register: [$register getName] clocked through $buffers buffers"

write_db $::env(BAD_ODB)

# ------------------------------------------------------------------------
# scan_si_swapped.tcl : bad scan chain with two scan inputs exchanged
# ------------------------------------------------------------------------

# Copies GOOD_ODB to BAD_ODB with the SI pins of flip-flops 100 and 200 of
# chain 3 on each other's nets. Chain 3 then runs from scan_in through
# positions 0 to 99 and 200 onwards, 100 flip-flops shorter than the list,
# and positions 100 to 199 close into a loop of their own.

set chain  3
set first  100
set second 200

read_db $::env(GOOD_ODB)
set block [ord::get_db_block]

set names {}
set file [open $::env(SCAN_CHAINS_FILE)]
while {[gets $file line] >= 0} {
    if {![regexp {^(\d+)\s+(\d+)\s+\S+\s+(\S+)} $line -> number position name]} continue
    if {$number == $chain && $position in [list $first $second]} { dict set names $position $name }
}
close $file

set pins {}
foreach position [list $first $second] {
    if {![dict exists $names $position]} {
        puts "scan_si_swapped: chain $chain has no position $position"
        exit 1
    }
    set inst [$block findInst [dict get $names $position]]
    if {$inst eq "NULL"} {
        puts "scan_si_swapped: no instance [dict get $names $position]"
        exit 1
    }
    lappend pins [$inst findITerm SI]
}

lassign $pins pin_first pin_second
set net_first  [$pin_first getNet]
set net_second [$pin_second getNet]
$pin_first  disconnect
$pin_second disconnect
$pin_first  connect $net_second
$pin_second connect $net_first
puts "scan_si_swapped: exchanged SI of [dict get $names $first] and [dict get $names $second]"

write_db $::env(BAD_ODB)

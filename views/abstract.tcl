# ------------------------------------------------------------------------
# abstract.tcl : abstract LEF of the routed block
# ------------------------------------------------------------------------

foreach name {VIEWS_ODB VIEWS_OUTPUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL setup: $name is not set"
        exit 2
    }
}
if {![file exists $::env(VIEWS_ODB)]} {
    puts "FAIL setup: no database $::env(VIEWS_ODB)"
    exit 2
}

set start [clock seconds]
read_db $::env(VIEWS_ODB)
file delete -force $::env(VIEWS_OUTPUT)
write_abstract_lef $::env(VIEWS_OUTPUT)
puts "Wrote [file tail $::env(VIEWS_OUTPUT)] in [expr {[clock seconds] - $start}] s"

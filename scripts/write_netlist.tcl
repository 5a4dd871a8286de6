# ------------------------------------------------------------------------
# write_netlist.tcl : Verilog netlist of a placed or routed database
# ------------------------------------------------------------------------

foreach name {NETLIST_ODB NETLIST_FILE} {
    if {![info exists ::env($name)]} {
        puts "FAIL setup: $name is not set"
        exit 2
    }
}
if {![file exists $::env(NETLIST_ODB)]} {
    puts "FAIL setup: no database $::env(NETLIST_ODB)"
    exit 2
}

read_db $::env(NETLIST_ODB)
write_verilog $::env(NETLIST_FILE)

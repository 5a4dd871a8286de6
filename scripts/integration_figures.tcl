# ------------------------------------------------------------------------
# integration_figures.tcl : clock insertion ends at one corner
# ------------------------------------------------------------------------

foreach name {FIGURES_ODB FIGURES_SPEF FIGURES_LIBS FIGURES_CORNER} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL setup: $name is not set"
        exit 2
    }
}
foreach file [concat $::env(FIGURES_ODB) $::env(FIGURES_SPEF) $::env(FIGURES_LIBS)] {
    if {![file exists $file]} {
        puts "FAIL setup: no file $file"
        exit 2
    }
}
set corner $::env(FIGURES_CORNER)

# ------------------------------------------------------------------------
# Design and constraints
# ------------------------------------------------------------------------

# The timing model's own session: one corner, the functional SDC without
# its input drivers
suppress_message STA 1212
foreach library $::env(FIGURES_LIBS) { read_liberty $library }
read_db $::env(FIGURES_ODB)
read_spef $::env(FIGURES_SPEF)

rename set_driving_cell set_driving_cell_unused
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc constraints/slider_ioat_func.sdc

# ------------------------------------------------------------------------
# Ends of the insertion delay
# ------------------------------------------------------------------------

# The models carry the spread without the on-chip variation
unset_timing_derate

foreach clock {clk ring_clk} {
    set early {}
    set late {}
    foreach pin [all_registers -clock_pins -clock $clock] {
        set kind register
        set master [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster]
        if {[$master getType] eq "BLOCK"} { set kind sram }
        set name [get_full_name $pin]
        lappend early [list [sta::pin_property $pin arrival_min_rise] $name $kind]
        lappend late  [list [sta::pin_property $pin arrival_max_rise] $name $kind]
    }
    lassign [lindex [lsort -real -index 0 $early] 0] value name kind
    puts [format "insertion %s %s min %.1f %s %s" $corner $clock $value $kind $name]
    lassign [lindex [lsort -real -index 0 $late] end] value name kind
    puts [format "insertion %s %s max %.1f %s %s" $corner $clock $value $kind $name]
}

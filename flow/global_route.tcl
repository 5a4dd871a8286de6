# ------------------------------------------------------------------------
# global_route.tcl : layer capacity and repair cells before global route
# ------------------------------------------------------------------------

# ------------------------------------------------------------------------
# Layer adjustments
# ------------------------------------------------------------------------

# Over the TLB ways M1 to M4 are macro obstruction, so traffic to the way 4
# and 5 channel crosses way 4 on M6 alone and meets the channel pins at its
# north end. The upper layers keep only a tenth in reserve. M2, M3 and M4
# keep half, 40% and 20%: pin access on them decides detailed routing, and
# with these figures run 10's placement routed globally without overflow
# and started detailed routing with 17,084 violations instead of 23,854.
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.40
set_global_routing_layer_adjustment M4 0.20
set_global_routing_layer_adjustment M5 0.10
set_global_routing_layer_adjustment M6 0.10
set_global_routing_layer_adjustment M7 0.10

# ------------------------------------------------------------------------
# Delay cells for hold repair
# ------------------------------------------------------------------------

# The stage sets DONT_USE_CELLS again after this hook, and its *xp* pattern
# also bars the HB delay cells. The pattern is expanded here without the
# LVT delay cells, so that hold repair keeps them as after the tree.
set barred {}
foreach cell [get_lib_cells $::env(DONT_USE_CELLS)] {
    set name [get_name $cell]
    if {![string match HB*xp67_ASAP7_75t_L $name]} { lappend barred $name }
}
set ::env(DONT_USE_CELLS) [lsort -unique $barred]

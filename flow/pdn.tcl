# ------------------------------------------------------------------------
# pdn.tcl : supply grid from M1 rails to the M8 and M9 mesh
# ------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------
# Standard-cell grid
# ------------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE -pins {M8 M9}

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch  5.4 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch  5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 1.000 -pitch 10.8 -offset 2.000
add_pdn_stripe -grid core -layer M8 -width 1.600 -spacing 2.000 -pitch 21.6 -offset 4.000
add_pdn_stripe -grid core -layer M9 -width 1.600 -spacing 2.000 -pitch 21.6 -offset 4.000

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The default via arrays between these straps break the kit's cut spacing
# (V6 and V8), so the cut pitch is set by hand.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ------------------------------------------------------------------------
# SRAM grid
# ------------------------------------------------------------------------

# The fakeram supply pins are horizontal M4 bars across the whole macro, so
# M5 straps over the macro pick them up and meet the core M6 straps.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeram_256x128 \
    -halo {1.08 1.08 1.08 1.08} -grid_over_boundary

add_pdn_stripe -grid sram -layer M5 -width 0.120 -spacing 0.072 -pitch 2.7 -offset 1.000

add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

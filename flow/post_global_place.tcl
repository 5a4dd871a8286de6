# ------------------------------------------------------------------------
# post_global_place.tcl : steps between global and detailed placement
# ------------------------------------------------------------------------

# ------------------------------------------------------------------------
# Inside corner
# ------------------------------------------------------------------------

# The detailed placer takes a hard blockage as full whatever its density, so
# it would clear the half-density corner and fail on the taps inside it
# (DPL-0033). The blockage has shaped global placement and turns soft here.
foreach blockage [[ord::get_db_block] getBlockages] {
    set density [$blockage getMaxDensity]
    if {$density > 0 && $density < 100} { $blockage setSoft }
}

# ------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------

source [file join $::env(DESIGN_DIR) scan_stitch.tcl]

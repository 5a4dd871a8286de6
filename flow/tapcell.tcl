# ------------------------------------------------------------------------
# tapcell.tcl : well taps and row ends
# ------------------------------------------------------------------------

# Taps every 25 um stay inside the kit's 30 um reach along both wells. Rows
# stop 1.08 um short of each macro, and the same cell caps the row ends.
tapcell \
    -distance       25 \
    -tapcell_master $::env(TAP_CELL_NAME) \
    -endcap_master  $::env(TAP_CELL_NAME) \
    -halo_width_x   1.08 \
    -halo_width_y   1.08

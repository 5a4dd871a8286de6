# ------------------------------------------------------------------------
# layer_rc.tcl : wire parasitics with the supply layers included
# ------------------------------------------------------------------------

source $::env(PLATFORM_DIR)/setRC.tcl

# The platform leaves M8 and M9 without resistance, which stops the
# power-grid analysis (PSM-0021). Values are the extraction rules'.
set_layer_rc -layer M8 -resistance 8.4E-03
set_layer_rc -layer M9 -resistance 8.9E-03

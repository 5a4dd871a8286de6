# ------------------------------------------------------------------------
# slider_ioat_func.sdc : functional mode for sign-off
# ------------------------------------------------------------------------

set sdc_mode func
source constraints/slider_ioat_clocks.sdc

# Functional mode holds the scan multiplexers and the reset bypass off
set_case_analysis 0 [get_ports {scan_en test_mode}]

source constraints/slider_ioat_ports.sdc
source constraints/slider_ioat_exceptions.sdc

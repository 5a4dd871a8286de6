# ------------------------------------------------------------------------
# slider_ioat_shift.sdc : scan shift mode for sign-off
# ------------------------------------------------------------------------

set sdc_mode shift
source constraints/slider_ioat_clocks.sdc

# Shift holds every flip-flop on its scan input, every clock gate open and
# the reset synchronizers bypassed
set_case_analysis 1 [get_ports {scan_en test_mode}]

source constraints/slider_ioat_ports.sdc
source constraints/slider_ioat_exceptions.sdc

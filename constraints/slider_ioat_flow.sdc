# ------------------------------------------------------------------------
# slider_ioat_flow.sdc : implementation constraints, test pins free
# ------------------------------------------------------------------------

# scan_en and test_mode get no case analysis here, so the flow times and
# repairs the shift paths together with the functional ones.
set sdc_mode flow
source constraints/slider_ioat_clocks.sdc
source constraints/slider_ioat_ports.sdc
source constraints/slider_ioat_exceptions.sdc

# test_mode is set before a test and then held. Through the reset bypass it
# reaches the ready and valid pins within the cycle, which would be timed as
# port paths and, for the ring pins, as a crossing. Only those paths are cut,
# and test_mode stays timed to every register.
set_false_path -from [get_ports test_mode] -to [all_outputs]

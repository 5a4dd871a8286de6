# ------------------------------------------------------------------------
# slider_ioat_flow.sdc : implementation constraints, test pins free
# ------------------------------------------------------------------------

# scan_en and test_mode get no case analysis here, so the flow times and
# repairs the shift and bypass paths together with the functional ones.
set sdc_mode flow
source constraints/slider_ioat_clocks.sdc
source constraints/slider_ioat_ports.sdc
source constraints/slider_ioat_exceptions.sdc

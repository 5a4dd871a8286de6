# ------------------------------------------------------------------------
# slider_ioat_clocks.sdc : clocks, uncertainty and on-chip variation
# ------------------------------------------------------------------------

# ------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------

# Scan shift runs both clocks at 10 ns
set clk_period      [expr {$sdc_mode eq "shift" ? 10000.0 : 1000.0}]
set ring_clk_period 10000.0

create_clock -name clk      -period $clk_period      [get_ports clk]
create_clock -name ring_clk -period $ring_clk_period [get_ports ring_clk]

set_clock_uncertainty -setup 30.0 [get_clocks {clk ring_clk}]
set_clock_uncertainty -hold  10.0 [get_clocks {clk ring_clk}]

# ------------------------------------------------------------------------
# On-chip variation
# ------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM has a typical view only, so it is derated twice as far
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x128]

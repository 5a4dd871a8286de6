# ------------------------------------------------------------------------
# slider_ioat_exceptions.sdc : clock crossing and reset bounds
# ------------------------------------------------------------------------

# ------------------------------------------------------------------------
# Ring handshake
# ------------------------------------------------------------------------

# clk and ring_clk are asynchronous. The ring registers cross by a four-phase
# handshake through two-flop synchronizers with the data held stable, so the
# crossing gets a bound on its delay instead of a timed edge pair.
set_max_delay 1000.0 -ignore_clock_latency -from [get_clocks clk]      -to [get_clocks ring_clk]
set_max_delay 1000.0 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]

# No hold relation exists between asynchronous clocks
set_false_path -hold -from [get_clocks clk]      -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# ------------------------------------------------------------------------
# Asynchronous resets
# ------------------------------------------------------------------------

# rst_n, por_n and ring_rst_n assert at any time and release through the
# reset synchronizers, so their paths to registers are bounded rather than
# clocked. With test_mode high they also reach the ready and valid outputs
# directly. The tester holds them steady there, and they are left unbounded
# to the pins.
set_max_delay 1000.0 -ignore_clock_latency -from [get_ports {rst_n por_n ring_rst_n}] \
    -to [all_registers -data_pins]

# An asynchronous reset has no hold relation to either clock
set_false_path -hold -from [get_ports {rst_n por_n ring_rst_n}]

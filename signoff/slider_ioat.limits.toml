# ------------------------------------------------------------------------
# slider_ioat.limits.toml : Slider-IOAT sign-off limits
# ------------------------------------------------------------------------

kind  = "block"
kit   = "asap7"

# Ceiling at twice the planned 51,000 placed cells
cells = 102000

[limits]
ir_drop_pct = 3.0

# ------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------

[timing]
max_delay_ns = 1.0

# Core clock
[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 1.0
uncertainty_ns = [0.010, 0.030]

# Configuration ring clock, asynchronous to the core
[[timing.clock]]
name           = "ring_clk"
modes          = ["func"]
period_ns      = 10.0
uncertainty_ns = [0.010, 0.030]

# Scan shift
[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.010, 0.030]

# ------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------

# Channel port
[[timing.port]]
name      = "ch_*"
modes     = ["func"]
input_ns  = [0.0, 0.350]
output_ns = [0.0, 0.350]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 10

# Memory port
[[timing.port]]
name      = "mem_*"
modes     = ["func"]
input_ns  = [0.0, 0.550]
output_ns = [0.0, 0.550]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 10

# Quiesce port
[[timing.port]]
name      = "qui_*"
modes     = ["func"]
input_ns  = [0.0, 0.450]
output_ns = [0.0, 0.450]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 10

# Configuration ring, inbound
[[timing.port]]
name      = "ring_in_*"
modes     = ["func"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 10

# Configuration ring, outbound
[[timing.port]]
name      = "ring_out_*"
modes     = ["func"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 10

# ------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

[power]
macro_mw = { fakeram_256x128 = 4.0 }

# ------------------------------------------------------------------------
# Goals
# ------------------------------------------------------------------------

# Sustained hit throughput, million translations a second
[[goal]]
figure = "bench_hit_mtps"
min    = 1000

# Hit latency without contention, in core cycles
[[goal]]
figure = "bench_hit_latency_cycles"
max    = 5

# Outline fixed at RTL freeze: a 199.80 um square bounding box, 51%
# utilization over the L core less macros on the frozen netlist
[[goal]]
figure = "die_area_um2"
min    = 39919
max    = 39921

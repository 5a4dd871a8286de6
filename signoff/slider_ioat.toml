# ------------------------------------------------------------------------
# slider_ioat.toml : Slider-IOAT sign-off configuration
# ------------------------------------------------------------------------

include = "signoff/slider_ioat.limits.toml"
design  = "design.json"

[files]
synth = "build/flow/results/asap7/slider_ioat/base/1_synth.v"
odb   = "build/flow/results/asap7/slider_ioat/base/6_final.odb"
gds   = "build/flow/results/asap7/slider_ioat/base/6_final.gds"

# ------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/slider_ioat_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/slider_ioat_shift.sdc"]

# ------------------------------------------------------------------------
# Ports outside the specification's budgets
# ------------------------------------------------------------------------

# Clock, reset and test pins in every mode, and every pin in shift. Scan pins
# get half of their clock's period.
[[timing.port]]
name      = "*"
input_ns  = [0.0, 0.350]
output_ns = [0.0, 0.350]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 10

# ------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x128"
model = ["tb/fakeram_256x128_model.v"]

# ------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the flow swaps in scan flip-flops after floorplan and stitches the chains after global placement; the RTL ties scan_out low"

# ------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------

# Resets are synchronized in their own domain, assertion and release alike
[[crossing]]
scheme = "reset"
from   = ["rst_n", "por_n", "ring_rst_n"]
modes  = ["func"]
reason = "outside pins, each taken through a u_reset_sync_ two-flop synchronizer"

# In shift, test_mode routes the reset pins around the synchronizers
[[crossing]]
scheme = "other"
from   = ["rst_n", "por_n", "ring_rst_n"]
modes  = ["shift"]
reason = "test_mode bypasses the reset synchronizers, and the tester holds the resets steady while it shifts"

# Four-phase handshake between the ring node and the configuration registers
[[crossing]]
scheme = "synchroniser"
from   = ["u_ring_node.ring_request*", "u_config.config_acknowledge*"]
reason = "request and acknowledge of the configuration handshake, each taken through an ioat_sync"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_node.ring_write*", "u_ring_node.ring_register*",
          "u_config.config_read_data*", "u_config.config_status*"]
reason = "held stable while the handshake is up, and read only behind the synchronized request or acknowledge"


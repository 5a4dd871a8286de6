# ------------------------------------------------------------------------
# slider_ioat_final.toml : Slider-IOAT final revision sign-off configuration
# ------------------------------------------------------------------------

include = "signoff/slider_ioat_final.limits.toml"
design  = "design_final.json"

[files]
synth = "build/flow/results/asap7/slider_ioat/final/1_synth.v"
odb   = "build/flow/results/asap7/slider_ioat/final/6_final.odb"
gds   = "build/flow/results/asap7/slider_ioat/final/6_final.gds"

# ------------------------------------------------------------------------
# Frozen from the base revision
# ------------------------------------------------------------------------

[frozen]
start  = "build/flow/results/asap7/slider_ioat/base/6_final.odb"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "the hub integrates both revisions in one place, so the final revision keeps the base revision's ports, pin shapes, pin order and outline (Slider-IOAT specification, section 13.9)"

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
model = ["build/final/tb/fakeram_256x128_model.v"]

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


# ------------------------------------------------------------------------
# Constant outputs
# ------------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["mem_arlen", "mem_arsize", "mem_arburst", "mem_arprot", "mem_arcache"]
reason = "every read is one 8-byte INCR beat with fixed protection and cache attributes (Slider-IOAT interface, section 3.3)"

[[allow]]
what   = "constant_output"
names  = ["mem_araddr[0]", "mem_araddr[1]", "mem_araddr[2]",
          "mem_araddr[52]", "mem_araddr[53]", "mem_araddr[54]", "mem_araddr[55]",
          "mem_araddr[56]", "mem_araddr[57]", "mem_araddr[58]", "mem_araddr[59]",
          "mem_araddr[60]", "mem_araddr[61]", "mem_araddr[62]", "mem_araddr[63]"]
reason = "the read address is a multiple of 8 with its upper 12 bits zero (Slider-IOAT interface, section 3.3)"

[[allow]]
what   = "constant_output"
names  = ["mem_arpar[7]", "mem_arpar[8]", "mem_arpar[9]"]
reason = "odd parity over address byte 7, mem_arlen and {mem_arprot, mem_arburst, mem_arsize}, all of them constant (Slider-IOAT interface, section 3.3)"

[[allow]]
what   = "constant_output"
names  = ["ch_rsp_raddr[52]", "ch_rsp_raddr[53]", "ch_rsp_raddr[54]", "ch_rsp_raddr[55]",
          "ch_rsp_raddr[56]", "ch_rsp_raddr[57]", "ch_rsp_raddr[58]", "ch_rsp_raddr[59]",
          "ch_rsp_raddr[60]", "ch_rsp_raddr[61]", "ch_rsp_raddr[62]", "ch_rsp_raddr[63]",
          "ch_rsp_par[7]"]
reason = "a real address is 52 bits, {12'b0, frame, vaddr[11:0]}, so its top 12 bits and the parity of byte 7 are constant (Slider-IOAT interface, sections 3.2 and 4.4)"

# ------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------

# The LEF and the late and early Liberty models in views/final/ were
# written by `make views VIEWS_REVISION=final` in flow run 30, `make
# signoff` of commit 2580d2d from a clean clone. The rebuilt check reads
# build/views/final/, which `make signoff` writes ahead of the sign-off run.

[[rebuilt]]
committed = "views/final/slider_ioat.lef"
built     = "build/views/final/slider_ioat.lef"

[[rebuilt]]
committed = "views/final/slider_ioat_*.lib"
built     = "build/views/final/slider_ioat_*.lib"

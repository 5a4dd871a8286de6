# ------------------------------------------------------------------------
# slider_ioat_ports.sdc : port drivers, loads and delay budgets
# ------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

# ------------------------------------------------------------------------
# Drivers and loads
# ------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10.0 [all_outputs]

# ------------------------------------------------------------------------
# Core clock interfaces
# ------------------------------------------------------------------------

set core_outside [at_mean_arrival clk]

foreach {pattern budget} {ch_* 350.0  mem_* 550.0  qui_* 450.0} {
    set_input_delay  {*}$core_outside -max $budget [get_ports $pattern -filter "direction == input"]
    set_input_delay  {*}$core_outside -min 0.0     [get_ports $pattern -filter "direction == input"]
    set_output_delay {*}$core_outside -max $budget [get_ports $pattern -filter "direction == output"]
    set_output_delay {*}$core_outside -min 0.0     [get_ports $pattern -filter "direction == output"]
}

# ------------------------------------------------------------------------
# Configuration ring
# ------------------------------------------------------------------------

set ring_outside [at_mean_arrival ring_clk]

set_input_delay  {*}$ring_outside -max 4000.0 [get_ports ring_in_*]
set_input_delay  {*}$ring_outside -min 0.0    [get_ports ring_in_*]
set_output_delay {*}$ring_outside -max 4000.0 [get_ports ring_out_*]
set_output_delay {*}$ring_outside -min 0.0    [get_ports ring_out_*]

# ------------------------------------------------------------------------
# Test ports
# ------------------------------------------------------------------------

# Chains 0 to 14 shift on clk and chain 15 on ring_clk. Scan pins get half
# of their clock's period in every mode.
set core_scan_in  {}
set core_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend core_scan_in  [get_ports "scan_in\[$chain\]"]
    lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}

set_input_delay  {*}$core_outside -max [expr {0.5 * $clk_period}] $core_scan_in
set_input_delay  {*}$core_outside -min 0.0                         $core_scan_in
set_output_delay {*}$core_outside -max [expr {0.5 * $clk_period}] $core_scan_out
set_output_delay {*}$core_outside -min 0.0                         $core_scan_out

set_input_delay  {*}$ring_outside -max [expr {0.5 * $ring_clk_period}] [get_ports {scan_in[15]}]
set_input_delay  {*}$ring_outside -min 0.0                              [get_ports {scan_in[15]}]
set_output_delay {*}$ring_outside -max [expr {0.5 * $ring_clk_period}] [get_ports {scan_out[15]}]
set_output_delay {*}$ring_outside -min 0.0                              [get_ports {scan_out[15]}]

set_input_delay {*}$core_outside -max 0.0 [get_ports {scan_en test_mode}]
set_input_delay {*}$core_outside -min 0.0 [get_ports {scan_en test_mode}]

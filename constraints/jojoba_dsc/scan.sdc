# Scan ports (south edge)

# Give scan ports 40% of their clock's period, which is 20 ns of the 50 ns shift clock
set core_scan_budget [expr {0.4 * [get_property [get_clocks clk] period]}]
set ring_scan_budget [expr {0.4 * [get_property [get_clocks ring_clk] period]}]

# Chain 0 holds the ring_clk flops
set_input_delay {*}$ring_outside -max $ring_scan_budget [get_ports {scan_in[0]}]
set_input_delay {*}$ring_outside -min 0.0 [get_ports {scan_in[0]}]
set_output_delay {*}$ring_outside -max $ring_scan_budget [get_ports {scan_out[0]}]
set_output_delay {*}$ring_outside -min 0.0 [get_ports {scan_out[0]}]

# Chains 1 to 23 hold the clk flops, the partition's among them
set core_scan_inputs {}
set core_scan_outputs {}
for {set chain 1} {$chain < 24} {incr chain} {
    lappend core_scan_inputs {*}[get_ports "scan_in\[$chain\]"]
    lappend core_scan_outputs {*}[get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core_outside -max $core_scan_budget $core_scan_inputs
set_input_delay {*}$core_outside -min 0.0 $core_scan_inputs
set_output_delay {*}$core_outside -max $core_scan_budget $core_scan_outputs
set_output_delay {*}$core_outside -min 0.0 $core_scan_outputs

# Test controls, timed where the flow leaves them free
set test_controls [get_ports {scan_en test_mode}]
set_input_delay {*}$core_outside -max $core_scan_budget $test_controls
set_input_delay {*}$core_outside -min 0.0 $test_controls

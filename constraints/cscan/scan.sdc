# Scan ports of the C-scan partition

# Give scan ports half the period, which is 25 ns of the 50 ns shift clock. The top's
# ports take 20 ns, and its wires and clamps between the two take under 5 ns.
set scan_budget [expr {0.5 * [get_property [get_clocks clk] period]}]

set scan_inputs [get_ports {scan_in[*] scan_en test_mode}]
set_input_delay {*}$top_side -max $scan_budget $scan_inputs
set_input_delay {*}$top_side -min 0.0 $scan_inputs

set_output_delay {*}$top_side -max $scan_budget [get_ports {scan_out[*]}]
set_output_delay {*}$top_side -min 0.0 [get_ports {scan_out[*]}]

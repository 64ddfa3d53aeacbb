# Scan outputs in capture

# Time the core chains' outputs within one clk period of the capture edge
# The tester strobes scan_out in shift cycles alone. The first strobe after a capture pulse comes ahead of the first
# shift edge, one 50 ns shift period after the capture edge, so the 40% output budget of the other modes would ask
# for more than the test needs.
set capture_scan_outputs {}
for {set chain 1} {$chain < 24} {incr chain} {
    lappend capture_scan_outputs {*}[get_ports "scan_out\[$chain\]"]
}
set_output_delay {*}$core_outside -max 0.0 $capture_scan_outputs
